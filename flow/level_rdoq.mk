# ----------------------------------------------------------------------------
# level_rdoq.mk  Level rdoq: six survivors, installed kit
# ----------------------------------------------------------------------------

# Survivor count of the RTL's default
LEVEL_DEFINES =

# Installed kit: its cells and wire values; the late kit update is an ECO
LEVEL_KIT = installed

# Outline frozen at release 1.0, die width and height in um
DIE_SIZE = 428.382 108.810

# Target density of global placement
PLACE_DENSITY = 0.6

PIN_TABLE = flow/pin_order.csv
PIN_DOC   = doc/pin_order.rst
