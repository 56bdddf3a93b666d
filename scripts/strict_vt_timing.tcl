# ----------------------------------------------------------------------------
# strict_vt_timing.tcl  Timing with SLVT cells of three or more inputs in LVT
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "strict_vt_timing: $message"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {LAYOUT CORNER SPEF FUNC_SDC REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

set layout     $::env(LAYOUT)
set corner     $::env(CORNER)
set spef       $::env(SPEF)
set report_dir $::env(REPORT_DIR)

if {$corner ni {slow fast}} {
    fail "CORNER must be slow or fast"
}
if {[file extension $layout] ne ".odb"} {
    fail "$layout is not a database"
}
foreach file [list $layout $spef $::env(FUNC_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $report_dir

# One corner a session, since with both loaded the fast corner gets slow delays
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow libraries.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

read_db $layout
set db    [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {![get_property [get_clocks core_clk] is_propagated]} {
    fail "core_clk is not propagated after the constraints"
}
read_spef $spef

# ============================================================================
# Timing summaries
# ============================================================================

# Worst slack and violating endpoints of core_clk and of all groups, in ps
proc summary {delay} {
    set clock_ends [find_timing_paths -path_delay $delay -path_group core_clk -group_path_count 1]
    if {![llength $clock_ends]} {
        fail "no core_clk paths ($delay)"
    }
    set worst_clock [get_property [lindex $clock_ends 0] slack]
    set worst_all   $worst_clock
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst_all [expr {min($worst_all, [get_property $path_end slack])}]
    }
    set failing [llength [find_timing_paths -path_delay $delay -path_group core_clk \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    list $worst_clock $failing $worst_all
}

# Leakage of the whole block at the session's corner, in mW
proc leakage {} {
    expr {1e3 * [lindex [sta::design_power [sta::cmd_corner]] 2]}
}

proc summary_row {label values} {
    lassign $values worst_clock failing worst_all
    format "  %-18s %12.1f %10d %12.1f" $label $worst_clock $failing $worst_all
}

set built_setup [summary max]
set built_hold  [summary min]
set built_leak  [leakage]

# ============================================================================
# SLVT cells of three or more inputs swapped
# ============================================================================

# Registers and clock gates are the only such cells left, since the kit
# update bans the SLVT gates. Each LVT twin has the same footprint and pins.
set swapped   [dict create]
set untouched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
    if {$inputs < 3} continue

    regsub {_SL$} $name _L twin
    if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
        fail "$name has no LVT twin $twin"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr untouched
    }
    if {![replace_cell [$inst getName] $twin]} {
        fail "cannot replace [$inst getName] ($name) by $twin"
    }
    dict incr swapped $name
}
if {![dict size $swapped]} {
    fail "no SLVT cell of three or more inputs in $layout"
}

# The swapped pins keep their nets, whose parasitics are read again
read_spef $spef
set swapped_setup [summary max]
set swapped_hold  [summary min]
set swapped_leak  [leakage]

# ============================================================================
# Report
# ============================================================================

set report_file [open $report_dir/strict_vt_$corner.txt w]
proc report {line} {
    puts $line
    puts $::report_file $line
}

report "SLVT cells of three or more inputs in LVT, corner $corner"
report ""
report "  layout       $layout"
report "  parasitics   $spef"
report "  constraints  $::env(FUNC_SDC), propagated clocks"
report ""
report "Swapped to the LVT twin"
set total 0
foreach name [lsort [dict keys $swapped]] {
    report [format "  %-28s %6d" $name [dict get $swapped $name]]
    incr total [dict get $swapped $name]
}
report [format "  %-28s %6d" total $total]
report [format "  %-28s %6d" "dont_touch cleared" $untouched]
report ""
report [format "  %-18s %12s %10s %12s" "ps" "core_clk WNS" "failing" "all WNS"]
report [summary_row "setup as built" $built_setup]
report [summary_row "setup swapped"  $swapped_setup]
report [summary_row "hold as built"  $built_hold]
report [summary_row "hold swapped"   $swapped_hold]
report ""
report [format "  leakage as built  %8.3f mW" $built_leak]
report [format "  leakage swapped   %8.3f mW" $swapped_leak]
close $report_file

# The database on disk is left as it was: nothing is written back
exit 0
