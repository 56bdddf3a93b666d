# ----------------------------------------------------------------------------
# check_constraints.tcl  Constraints, endpoints and supplies of a layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow libraries.tcl]

set misses 0

proc result {name passed text} {
    if {!$passed} {
        incr ::misses
    }
    puts [format "%-12s %-4s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set mode  [file rootname [file tail $::env(SDC)]]
file mkdir $::env(REPORT_DIR)

# ============================================================================
# Queries that match nothing
# ============================================================================

# Every pattern of every object query is tried alone while the constraints
# are read, so that one pattern that matches nothing is found beside others
# that match
proc check_query {command arguments} {
    set options  {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-of_objects" in $options || ![llength $patterns]} {
        set patterns [list {}]
    }
    foreach pattern $patterns {
        set words $options
        if {$pattern ne {}} {
            lappend words $pattern
        }
        if {![llength [::checked_$command {*}$words]]} {
            lappend ::unmatched "$command $words"
        }
    }
}

set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        check_query COMMAND $args
        ::checked_COMMAND {*}$args
    }]
}

if {[catch {read_sdc $::env(SDC)} message]} {
    result sdc 0 "$mode: cannot read: $message"
} else {
    result sdc [expr {![llength $unmatched]}] \
        [expr {[llength $unmatched] ? "$mode: matches nothing: [join $unmatched {; }]" : "$mode: every query matches"}]
}

foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::checked_$command $command
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Not in shift mode: the timer passes no clock through a clock gate whose
# test enable is held at 1, so the gated registers read as unclocked there
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS)} {
    set report $::env(REPORT_DIR)/${mode}_setup_check.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    report_checks -unconstrained -path_delay max -format end -group_path_count 20 > $::env(REPORT_DIR)/${mode}_unconstrained.txt

    set channel [open $report]
    set text [read $channel]
    close $channel
    set warnings [regexp -all -inline -line {^Warning: .*$} $text]
    result endpoints [expr {![llength $warnings]}] \
        [expr {[llength $warnings] ? "$mode: [join $warnings { }]" : "$mode: every endpoint constrained, every register clocked, no loop"}]
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every cell and macro on its net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supplies [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins loose, such as [lindex $loose 0]" : "every supply pin on VDD or VSS"}]

# Before legalization the cells lie off their rails, so only the grid's own
# shapes and the macros are checked then
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
foreach net {VDD VSS} {
    set options [list -net $net -error_file $::env(REPORT_DIR)/${mode}_grid_$net.rpt]
    if {!$legal} {
        lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
        result grid 0 "$net: $message"
    } else {
        result grid 1 [expr {$legal ? "$net: one piece, reaching every cell and macro" : "$net: one piece, reaching every macro"}]
    }
}

if {$misses} {
    puts "CHECK FAIL: $misses misses"
    exit 1
}
puts "CHECK PASS"
