# ----------------------------------------------------------------------------
# stage_timing.tcl  Setup slack of given endpoints at one stage
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "stage_timing: $message"
    exit 1
}

foreach name {LAYOUT FUNC_SDC WIRES ENDPOINTS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(LAYOUT)
set wires  $::env(WIRES)
if {$wires ni {placement tree global_route extracted}} {
    fail "WIRES must be placement, tree, global_route or extracted"
}
foreach file [list $layout $::env(ENDPOINTS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$wires eq "extracted" && (![info exists ::env(SPEF)] || ![file readable $::env(SPEF)])} {
    fail "extracted wires need a readable SPEF"
}

# One corner a session, the slow one
source [file join [file dirname [info script]] .. flow libraries.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

read_db $layout
set clock_tree_built [expr {$wires ne "placement"}]
read_sdc $::env(FUNC_SDC)

# ============================================================================
# Wires
# ============================================================================

# Each stage's own estimate: placement before and after the tree, a trial
# global route of the clock tree database as the routing stage's repair
# starts from it, and a SPEF of the final layout
set_wire_rc -clock -layer M5
switch -- $wires {
    placement - tree {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal M2-M7 -clock M6-M7
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef $::env(SPEF)
    }
}

# ============================================================================
# Path groups
# ============================================================================

# Survivor loop: ends in the survivor core or the rate exchange. Table
# addresses: ends on a table macro. Table rate: starts at a table macro.
proc path_group {start end} {
    if {[regexp {^u_trellis\.g_slot\[\d+\]\.u_slot\.u_(base|range)_table\.u_macro/} $end]} {
        return address
    }
    if {[regexp {^u_trellis\.g_slot\[\d+\]\.u_slot\.u_(base|range)_table\.u_macro/} $start]} {
        return rate
    }
    if {[regexp {^u_trellis\.(u_core|u_exchange)\.} $end]} {
        return loop
    }
    return other
}

# ============================================================================
# Endpoints
# ============================================================================

set handle [open $::env(ENDPOINTS)]
set names [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]
close $handle
if {![llength $names]} {
    fail "no endpoint in $::env(ENDPOINTS)"
}

set report [open $::env(REPORT) w]
puts $report [join {endpoint group slack_ps start} \t]
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "no pin $name in $layout"
    }
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {![llength $paths]} {
        fail "no timed path to $name"
    }
    set path  [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    puts $report [join [list $name [path_group $start $name] [format %.1f $slack] $start] \t]
}

# Worst slack of each group over the design's worst ends
set worst [dict create loop {} rate {} address {} other {}]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set group [path_group $start $end]
    set slack [get_property $path slack]
    if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
}
dict for {group slack} $worst {
    if {$slack eq ""} {
        set slack nan
    } else {
        set slack [format %.1f $slack]
    }
    puts $report [join [list "worst:$group" $group $slack {}] \t]
}
close $report
puts "stage_timing: [llength $names] endpoints at $wires written to $::env(REPORT)"
