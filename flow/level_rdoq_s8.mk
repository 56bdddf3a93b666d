# ----------------------------------------------------------------------------
# level_rdoq_s8.mk  Level rdoq_s8: eight survivors, updated kit
# ----------------------------------------------------------------------------

LEVEL_DEFINES = RDOQ_SURVIVORS=8

# The kit update is released, so this level takes its bans and wire values
# from the first synthesis and has no ECO
LEVEL_KIT = updated

# Frozen with the pins: the 4:1 die at 48% of the first synthesis, which
# the floorplan gives while this is empty (56,721 um2)
DIE_SIZE = 473.148 119.880

# Synthesis sees the 5% derate of the constraints. Without it the first
# layout at eight survivors missed by 83 ps at placement, on adders that
# synthesis had left as carry chains (runs/r14_gate_s8.rst).
LEVEL_SYNTH_DERATE = 0.05

# Placement repair with more rounds, closing the ends within reach; the
# first repair had given up at -115 ps. The clock tree and routing stages
# keep the usual repair, since with these settings they swapped about 7,000
# more cells to SLVT (27.4% of the instances).
LEVEL_REPAIR = high

# At eight survivors the survivor core outgrows its band and spread under
# the table columns at a density of 0.6; at 0.72 it packs closer to the
# band and the loop gains 22 ps at placement (runs/r14_gate_s8.rst)
PLACE_DENSITY = 0.72

# Slack beyond the routing stage's setup margin goes back for leakage, on
# every path that has it, to hold SLVT under a quarter of the instances
RECOVER_POWER = 100

# Global-route estimates at the capacitance that the sign-off extraction
# reads (0.923 of the kit's layer values, runs/r19_correlation.rst). The
# routing stage then repairs to a margin of 35 ps on wires that foretell
# sign-off, and the recovery stage gives back all slack above 30 ps at SS
# by threshold voltage, on the sign-off extraction of the routes.
WIRE_CAP_SCALE       = 0.923
ROUTE_SETUP_MARGIN   = 35
RECOVER_SETUP_MARGIN = 30
RECOVER_HOLD_MARGIN  = 12

# Hold at the core_clk outputs is repaired on global routes to 50 ps against
# the ports' mean clock arrival. With the usual 15 ps the first layout of the
# mended traceback ring read +13.9 ps after routing and -2.3 ps on the
# sign-off extraction at four level outputs, whose registers take the clock
# 78 ps ahead of that mean; with 30 ps on every path it read +26.1 ps and
# -8.4 ps, as the extraction's clock tree moves those registers earlier still.
ROUTE_OUTPUT_HOLD_MARGIN = 50

# Hold from every input port at FF keeps 20 ps for the integration. The
# routing stage repairs the core_clk scan inputs to 15 ps more than its own
# margin: on the layout of the ring allowance of six its 15 ps left 14.2 ps
# from scan_in[2] in the fast corner's session alone.
PORT_HOLD_LEAST = 20
ROUTE_SCAN_IN_HOLD_MARGIN = 15

# Rows kept empty beneath each macro's south halo, whose rails reach no
# strap of the core grid; in R15 a clock buffer there dropped VSS by 2.54%
SOUTH_KEEPOUT_ROWS = 2

PIN_TABLE = flow/pin_order_s8.csv
PIN_DOC   = doc/pin_order_s8.rst
