# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script, slow corner netlist of a level
# ----------------------------------------------------------------------------

# Arguments: RTL folder, constraints, netlist, report folder
lassign $argv rtl_dir sdc_file netlist report_dir
file mkdir $report_dir

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# Slow corner. LVT comes first and sets the units (ps, fF); RVT and SLVT are
# mixed in where they pay, and RVT also holds the port driver of the SDC.
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# SRAM macros last: their files are in ns and pF
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ============================================================================
# Cells
# ============================================================================

# Every flop must have a scan twin of the same output, since the flow swaps
# them in by master: DFFHQNx1..3 -> SDFHx1..3, DFFLQNx1..3 -> SDFLx1..3.
# DFFASRHQNx1 stays usable for the asynchronous catch flops of the reset
# synchronizers, which are kept off the chains. Scan flops come later.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

# The fractional drives pack many pins into a small cell and crowd the
# lower metals
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# SLVT gates of three or more inputs are kept out, since the late kit update
# bans them and their LVT twins slow the survivor loop beyond what an ECO can
# repair. The build writes the list from the kit.
set handle [open $::env(SLVT_WIDE_CELLS)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]
close $handle

# A level on the updated kit keeps out every cell that the update bans, from
# its first synthesis on
if {$::env(LEVEL_KIT) eq "updated"} {
    set handle [open $::env(BANNED_CELLS)]
    set banned_cells {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lappend banned_cells [lindex $line 0]
    }
    close $handle
    if {![llength $banned_cells]} {
        error "no banned cells in $::env(BANNED_CELLS)"
    }
    set_dont_use $banned_cells
}

# ============================================================================
# Design
# ============================================================================

# Registers pair one to one with the RTL for the equivalence check, and each
# stores its RTL value, never the complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Defines of the level, such as its survivor count
set rtl_options {}
foreach define $::env(LEVEL_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl -top rdoq {*}$rtl_options [lsort [glob $rtl_dir/*.v]]
link_design rdoq

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

# SLVT is held to a quarter of the instances. At the default leakage price
# (0.04) synthesis made 28% of the cells SLVT; at 0.15 it made 11%, with the
# same estimated slack and 2% fewer cells.
set figures {leak_price 0.15}

# A level on the updated kit sees the update's wires: 12% more capacitance
# on M2 to M5, where most signals run, over the 0.152 fF/um that the LEF
# gives
if {$::env(LEVEL_KIT) eq "updated"} {
    lappend figures wire_capacitance 0.170
}

# A level may also see the constraints' derate, and aim short of the period
# by a margin in ps
if {[info exists ::env(LEVEL_SYNTH_DERATE)] && $::env(LEVEL_SYNTH_DERATE) ne ""} {
    lappend figures derate $::env(LEVEL_SYNTH_DERATE)
}
if {[info exists ::env(LEVEL_SYNTH_MARGIN)] && $::env(LEVEL_SYNTH_MARGIN) ne ""} {
    lappend figures aim [expr {1.0 - $::env(LEVEL_SYNTH_MARGIN) / 1250.0}]
}
set_layout_estimate -figures $figures

# The inner stages guide the equivalence check and leave the netlist as it
# is. Without them eqcheck had no answer on the scan netlist after 6.5
# minutes; with them it proved it in 21 s.
# Effort high also builds at the default effort and keeps the better by the
# estimate. At the default effort a small change of the RTL moved rdoq_s8
# from 76,011 to 81,901 cells (the mend of the fabric-reset crossing alone
# gave 80,980); at high effort the same RTL gave 73,807 cells in 97 s.
synthesize -effort high -stages $report_dir/stages

write_netlist $netlist

report_results                                        > $report_dir/synth_results.txt
report_cell_usage                                     > $report_dir/synth_cells.txt
report_design_area                                    > $report_dir/synth_area.txt
report_checks -path_delay max -group_path_count 20    > $report_dir/synth_paths.txt
report_estimate                                       > $report_dir/synth_estimate.txt
