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

PIN_TABLE = flow/pin_order_s8.csv
PIN_DOC   = doc/pin_order_s8.rst
