# ----------------------------------------------------------------------------
# route.tcl  Global route, repair, fill and detailed route
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/route
file mkdir $stage_dir

read_db $block_dir/cts/rdoq_cts.odb
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Room for the kit update at every legalization
source [file join [file dirname [info script]] padding.tcl]

set_wire_rc -clock -layer M5

# Signals on M2 to M7, never on M8 and M9, which carry the power mesh. The
# clock trunk and the upper levels of the trees, which reach no register,
# stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# ============================================================================
# Global route
# ============================================================================

# An overflow stops the stage; the congestion report then shows where
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
stage_reports $stage_dir global_route

# ============================================================================
# Clock balance on global routes
# ============================================================================

# The regions were balanced on placement estimates, and the routed trunk and
# trees come out faster in some regions than in others. The earlier regions
# get more delay in front of their taps; the repair below legalizes it.
set estimate_source -global_routing
source [file join [file dirname [info script]] regions.tcl]
balance_regions

# ============================================================================
# Repair on global routes
# ============================================================================

# Setup keeps a margin for extraction, hold one for the fast corner's
# extracted wires; repairs that move cells are legalized and routed again
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne "" ? $::env(ROUTE_SETUP_MARGIN) : 20}]
set hold_margin  15

# Slews keep 10% in hand: on the first routed layout two clock gate enables
# of the scan_en tree read 0.327 ns in sign-off's extraction, against 0.32
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin $setup_margin

# A level whose setup repair here leaves it over the SLVT share gives the
# slack beyond the margin back, for leakage first (RECOVER_POWER, percent of
# the paths with slack). At eight survivors the repair from -89 ps on global
# routes swapped about 7,000 cells to SLVT, 25.9% of the instances.
if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) ne ""} {
    repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $setup_margin
}

# A level may repair the hold of its core_clk outputs to a margin of their
# own (ROUTE_OUTPUT_HOLD_MARGIN, ps): a further minimum output delay of minus
# that margin against the ports' mean clock arrival of the global routes,
# which this stage keeps in its own reports and the final stage does not read.
if {[info exists ::env(ROUTE_OUTPUT_HOLD_MARGIN)] && $::env(ROUTE_OUTPUT_HOLD_MARGIN) ne ""} {
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(ROUTE_OUTPUT_HOLD_MARGIN)}] -add_delay \
        [get_ports {coef_* lvl_*} -filter "direction == output"]
}

# A level may likewise repair the hold from its core_clk scan inputs to a
# margin of their own (ROUTE_SCAN_IN_HOLD_MARGIN, ps): a further minimum
# input delay of minus that margin on scan_in[0] to scan_in[14]
if {[info exists ::env(ROUTE_SCAN_IN_HOLD_MARGIN)] && $::env(ROUTE_SCAN_IN_HOLD_MARGIN) ne ""} {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(ROUTE_SCAN_IN_HOLD_MARGIN)}] -add_delay \
        [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format "scan_in\[%d\]" $chain }]]
}
repair_timing -hold  -hold_margin  $hold_margin -setup_margin 0

# Timing repair moves cells, which stretched scan_en leaves up to 95 um
# (0.406 ns at clock gate and flop enables), so the limits are repaired again.
# A net under case analysis carries no slew in timing, and setup repair had
# left an INVx1 driving 20 scan enables at 0.361 ns in sign-off, so the
# scan_en and scan_mode trees are repaired with their ports free. They keep
# 20% in hand: on the layout of the ring allowance of six an inverter of
# setup repair drove 33 scan enables over 108 um, which this repair with 10%
# in hand left at 0.321 ns in sign-off's extraction, against 0.32.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $stage_dir repaired

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules, so this finds nothing
# on ASAP7; it stays so that a rule set that has them is repaired
set antenna_violations [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $stage_dir/antenna_repaired.rpt
}

# ============================================================================
# Fill
# ============================================================================

# Every row gap is filled before the detailed route, so that the router sees
# the decap cells' rails. The filler takes the threshold voltage of its
# neighbours, so each kind is named in all three. Synthesis bans *xp* cells,
# so the half-site filler is named here.
set fill_cells {}
foreach vt {L R SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${kind}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

check_antennas -report_file $stage_dir/antenna_detailed.rpt

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_route.odb
write_def $stage_dir/rdoq_route.def
