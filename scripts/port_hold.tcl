# ----------------------------------------------------------------------------
# port_hold.tcl  Worst hold from input ports at the fast corner
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "port_hold: $message"
    exit 1
}

foreach name {LAYOUT SPEF FUNC_SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(LAYOUT) $::env(SPEF)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# One corner a session: with the slow one loaded too, the fast corner's
# hold read 2.5 ps lower on the layout of release 1.1.2
set timing_corners fast
source [file join [file dirname [info script]] .. flow libraries.tcl]

read_db $::env(LAYOUT)
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF)

set ports [all_inputs -no_clocks]
if {![llength $ports]} {
    fail "no input port"
}
set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed hold path from an input port"
}

report_checks -path_delay min -from $ports -format end -group_path_count 10 > $::env(REPORT)
set path [lindex $paths 0]
set slack [get_property $path slack]
set least [expr {[info exists ::env(LEAST)] && $::env(LEAST) ne "" ? $::env(LEAST) : 0.0}]
puts [format "port_hold: worst %.1f ps, from %s to %s" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
if {$slack < $least} {
    puts [format "CHECK FAIL port hold %.1f ps under %.1f ps" $slack $least]
    exit 1
}
puts [format "CHECK PASS port hold %.1f ps, at least %.1f ps" $slack $least]
