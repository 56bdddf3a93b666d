# ----------------------------------------------------------------------------
# gate_timing.tcl  Survivor loop and table rate paths before freeze
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]

proc fail {message} {
    puts "gate_timing: $message"
    exit 1
}

foreach name {LAYOUT FUNC_SDC REPORT_DIR WIRES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout     $::env(LAYOUT)
set report_dir $::env(REPORT_DIR)
set wires      $::env(WIRES)
if {$wires ni {placement global_route}} {
    fail "WIRES must be placement or global_route"
}
if {![file readable $layout]} {
    fail "cannot read $layout"
}
file mkdir $report_dir

# Margins that the gate asks for, in ps
set least_slack [dict create placement 60.0 global_route 0.0]

source [file join $script_dir .. flow libraries.tcl]

read_db $layout
read_sdc $::env(FUNC_SDC)

# ============================================================================
# Wires
# ============================================================================

# The clocks are still ideal. A trial global route of the placed cells gives
# the wires layer by layer; the database is not written back.
if {$wires eq "global_route"} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -congestion_report_file $report_dir/gate_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Path groups
# ============================================================================

# The survivor loop ends at the slot registers of the survivor core. The rate
# path of a table column starts at its two macros; slots 0 and S-1 stand
# farthest from the survivor band.
set groups {}
set loop_pins [get_pins -quiet -hierarchical {u_trellis.u_core.*/D}]
if {![llength $loop_pins]} {
    fail "no register of the survivor core"
}
lappend groups [list loop "survivor loop" -to $loop_pins]

set slots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_trellis\.g_slot\\?\[(\d+)\\?\]\.u_slot\.u_(base|range)_table} [string map {\\ {}} [$inst getName]] -> slot]} {
        dict lappend slots $slot [get_cells [$inst getName]]
    }
}
if {![dict size $slots]} {
    fail "no table macro"
}
foreach slot [lsort -integer [dict keys $slots]] {
    lappend groups [list rate_$slot "rate path of slot $slot" -from [dict get $slots $slot]]
}

# ============================================================================
# Report
# ============================================================================

set summary [open $report_dir/gate_$wires.txt w]
puts $summary [format "%-10s %-26s %10s %10s  %s" group paths slack_ps least_ps result]
set misses 0
foreach group $groups {
    lassign $group name text direction objects
    set paths [find_timing_paths -path_delay max $direction $objects -group_path_count 1]
    if {![llength $paths]} {
        fail "no timed path for the $text"
    }
    set slack [get_property [lindex $paths 0] slack]
    set least [dict get $least_slack $wires]
    set result [expr {$slack >= $least ? "met" : "missed"}]
    if {$slack < $least} {
        incr misses
    }
    puts $summary [format "%-10s %-26s %10.1f %10.1f  %s" $name $text $slack $least $result]
    report_checks -path_delay max $direction $objects -fields {fanout capacitance slew} -digits 1 \
        > $report_dir/gate_${wires}_$name.txt
}
puts $summary [format "%-10s %-26s %10.1f" all "worst of the design" [sta::worst_slack -max]]
close $summary

set handle [open $report_dir/gate_$wires.txt]
puts [read $handle]
close $handle
if {$misses} {
    puts "GATE MISSED: $misses groups under [dict get $least_slack $wires] ps"
    exit 1
}
puts "GATE MET"
