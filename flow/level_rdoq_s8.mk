# ----------------------------------------------------------------------------
# level_rdoq_s8.mk  Level rdoq_s8: eight survivors, updated kit
# ----------------------------------------------------------------------------

LEVEL_DEFINES = RDOQ_SURVIVORS=8

# The kit update is released, so this level takes its bans and wire values
# from the first synthesis and has no ECO
LEVEL_KIT = updated

# The 4:1 die at 48% of the first synthesis, which the floorplan gives
# while this is empty; on trial until the timing gate is met
DIE_SIZE = 473.148 119.880

# Synthesis sees the 5% derate of the constraints. Without it the first
# layout at eight survivors missed by 83 ps at placement, on adders that
# synthesis had left as carry chains (runs/r14_gate_s8.rst).
LEVEL_SYNTH_DERATE = 0.05

# Repair at placement, clock tree and routing with more rounds, closing the
# ends within reach; the first repair had given up at -115 ps
LEVEL_REPAIR = high

PIN_TABLE = flow/pin_order_s8.csv
PIN_DOC   = doc/pin_order_s8.rst
