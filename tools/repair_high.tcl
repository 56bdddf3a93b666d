# ----------------------------------------------------------------------------
# repair_high.tcl  laypnr repair settings of a level that needs more
# ----------------------------------------------------------------------------

# More rounds of optimization, and setup repair that goes on past a missed
# worst end to close the ends within reach. At eight survivors the first
# repair at placement gave up at -115 ps as "out of reach" (RSZ-9960) and
# left 3,076 ends missing.
set_opt_config -effort high -close_reachable 1
