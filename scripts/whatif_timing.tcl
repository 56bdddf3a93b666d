# ----------------------------------------------------------------------------
# whatif_timing.tcl  Setup timing with the late kit update applied
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]

proc fail {message} {
    puts "whatif_timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {LAYOUT KIT_UPDATE_DIR FUNC_SDC REPORT_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

set layout      $::env(LAYOUT)
set update_dir  $::env(KIT_UPDATE_DIR)
set banned_file $update_dir/banned_cells.txt
set rc_file     $update_dir/setRC_update.tcl
set rules_file  $update_dir/rcx_patterns_update.rules
set base_rules  $::env(PLATFORM_DIR)/rcx_patterns.rules
set report_dir  $::env(REPORT_DIR)

# Survivor loop: the slot registers of the survivor core
set loop_pattern [setting LOOP_PATTERN {u_trellis.u_core.*}]
set path_count   [setting PATH_COUNT 10]
set trial_repair [setting TRIAL_REPAIR 0]
set budget_share 0.04

if {[file extension $layout] ne ".odb"} {
    fail "$layout is not a database"
}
foreach file [list $layout $::env(FUNC_SDC) $banned_file $rc_file $rules_file $base_rules] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $report_dir
set stage [string map {rdoq_ {}} [file rootname [file tail $layout]]]

source [file join $script_dir .. flow libraries.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

read_db $layout
set block [ord::get_db_block]

# ============================================================================
# Stage of the layout
# ============================================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A built tree leaves only buffers and inverters on the clock port's net
set clock_net [get_nets -quiet -of_objects [get_ports core_clk]]
if {$clock_net eq ""} {
    fail "no net on port core_clk"
}
set ::clock_tree_built 1
foreach pin [get_pins -quiet -of_objects $clock_net] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set ::clock_tree_built 0
        break
    }
}

# Wires: extracted on a routed layout, else placement estimates. With
# PARASITICS=global_route the loaded copy is routed globally, and the wires
# are estimated layer by layer.
set parasitics [setting PARASITICS [expr {$routed ? "extracted" : "placement"}]]
if {$parasitics ni {extracted global_route placement}} {
    fail "PARASITICS must be extracted, global_route or placement"
}
if {$parasitics eq "extracted" && !$routed} {
    fail "$layout has no routed wires to extract"
}

read_sdc $::env(FUNC_SDC)

# Routing layers of the plan
if {$parasitics eq "global_route"} {
    set_routing_layers -signal M2-M7
    set_routing_layers -clock  M4-M7
    global_route
}

# ============================================================================
# Timing summaries
# ============================================================================

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    string range $pin_name 0 [expr {$slash - 1}]
}

proc path_class {start end} {
    if {[string match $::loop_pattern [instance_of $end]]} {
        return loop
    }
    if {[string match $::loop_pattern [instance_of $start]]} {
        return fed
    }
    return other
}

# Worst path to every core_clk endpoint, kept by endpoint. Path ends live only
# until the next search, so the instances on failing paths are taken here.
proc timing_summary {label} {
    set ends [find_timing_paths -path_group core_clk -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no core_clk paths ($label)"
    }
    set by_end [dict create]
    set cone   [dict create]
    foreach class {all loop fed other} {
        set wns($class)       1e9
        set tns($class)       0.0
        set failing($class)   0
        set endpoints($class) 0
    }
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set class [path_class $start $end]
        dict set by_end $end [list $slack $start $class]
        foreach group [list all $class] {
            set wns($group) [expr {min($wns($group), $slack)}]
            incr endpoints($group)
            if {$slack < 0} {
                set tns($group) [expr {$tns($group) + $slack}]
                incr failing($group)
            }
        }
        if {$slack < 0} {
            foreach point [get_property $path_end points] {
                set inst [instance_of [get_full_name [get_property $point pin]]]
                if {$inst ne ""} {
                    dict set cone $inst 1
                }
            }
        }
    }
    set summary [dict create label $label ends $by_end cone $cone]
    foreach class {all loop fed other} {
        dict set summary $class [dict create wns $wns($class) tns $tns($class) failing $failing($class) endpoints $endpoints($class)]
    }
    return $summary
}

proc summary_line {summary} {
    set fields [list [dict get $summary label]]
    foreach class {all loop fed} {
        set group [dict get $summary $class]
        if {![dict get $group endpoints]} {
            lappend fields - - -
            continue
        }
        lappend fields [format %.1f [dict get $group wns]] [format %.1f [dict get $group tns]] [dict get $group failing]
    }
    format "  %-24s %9s %11s %7s   %9s %11s %7s   %9s %11s %7s" {*}$fields
}

proc report {line} {
    puts $line
    puts $::report_file $line
}

# Both extractions run on the layout as built, because a swapped cell of
# another width leaves its pins off the routed metal. Each passes to the
# timer through a SPEF in the report folder, read again after the swaps.
proc extract_wires {rules name} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        fail "extraction failed ($message); PARASITICS=global_route estimates the wires instead"
    }
    write_spef $::report_dir/$name.spef
}

proc update_wires {name} {
    switch $::parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        extracted {
            read_spef $::report_dir/$name.spef
        }
    }
}

# ============================================================================
# As built
# ============================================================================

if {$parasitics eq "extracted"} {
    extract_wires $base_rules  whatif_${stage}_built
    extract_wires $rules_file  whatif_${stage}_update
}

update_wires whatif_${stage}_built
set built [timing_summary "as built"]

# ============================================================================
# Banned cells swapped
# ============================================================================

set banned [dict create]
set rules  {}
set handle [open $banned_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 3} {
        fail "unreadable line in $banned_file: $line"
    }
    lassign $line cell rule replacement
    dict set banned $cell [list $rule $replacement]
    if {$rule ni $rules} {
        lappend rules $rule
    }
}
close $handle
if {![dict size $banned]} {
    fail "no banned cells in $banned_file"
}

set logic_count 0
set slvt_count  0
set swapped     [dict create]
set swap_counts [dict create]
set rule_counts [dict create]
set untouched   0
foreach rule $rules {
    dict set rule_counts $rule 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || ![string match CORE* $type]} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        }
    }
    if {!$signal_pins} continue
    incr logic_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }

    set name [$master getName]
    if {![dict exists $banned $name]} continue
    lassign [dict get $banned $name] rule replacement
    if {[get_lib_cells -quiet */$replacement] eq ""} {
        fail "no library cell $replacement to replace $name"
    }

    # The flow fixes the port buffers with dont_touch, and the update replaces
    # them too
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr untouched
    }
    if {![replace_cell [$inst getName] $replacement]} {
        fail "cannot replace [$inst getName] ($name) by $replacement"
    }
    dict set swapped [plain_name $inst] $rule
    dict incr swap_counts $name
    dict incr rule_counts $rule
}

update_wires whatif_${stage}_built
set cells_only [timing_summary "cells swapped"]

# ============================================================================
# Capacitance raised
# ============================================================================

source $rc_file
update_wires whatif_${stage}_update
set whatif [timing_summary "what-if"]

report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout capacitance slew} > $report_dir/whatif_${stage}_paths.txt

# ============================================================================
# Report
# ============================================================================

set budget      [expr {int($budget_share * $logic_count)}]
set report_file [open $report_dir/whatif_$stage.txt w]

report "What-if timing of the late kit update"
report ""
report "  layout         $layout"
report "  parasitics     [dict get {
    placement    "placement estimates, set_wire_rc raised for the update"
    global_route "global route estimates, set_layer_rc raised for the update"
    extracted    "extracted, with the raised extraction rules for the update"
} $parasitics]"
report "  clock tree     [expr {$::clock_tree_built ? "built, propagated clocks" : "none, ideal clocks"}]"
report "  classes        loop: paths ending at $loop_pattern, fed: starting there and ending elsewhere"
report "  instances      $logic_count logic, [format %.1f [expr {100.0 * $slvt_count / $logic_count}]]% SLVT, ECO budget $budget (4%)"
report ""

report "Banned instances per rule"
foreach rule $rules {
    report [format "  %-16s %6d" $rule [dict get $rule_counts $rule]]
}
report [format "  %-16s %6d   %d of them dont_touch port buffers" total [dict size $swapped] $untouched]
foreach name [lsort [dict keys $swap_counts]] {
    report [format "    %-30s %6d" $name [dict get $swap_counts $name]]
}

set sequential_slvt 0
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell ne "" && [get_property $cell is_sequential] && [string match *_ASAP7_75t_SL [get_name $cell]]} {
        incr sequential_slvt
    }
}
report "  SLVT registers and clock gates, kept as they are not gates: $sequential_slvt"
report ""

report "core_clk setup at SS, ps"
report [format "  %-24s %9s %11s %7s   %9s %11s %7s   %9s %11s %7s" "" WNS TNS failing "loop WNS" "loop TNS" failing "fed WNS" "fed TNS" failing]
foreach summary [list $built $cells_only $whatif] {
    report [summary_line $summary]
}
report ""

proc loss {class} {
    set before [dict get $::built $class wns]
    set cells  [dict get $::cells_only $class wns]
    set after  [dict get $::whatif $class wns]
    format "  %-10s %7.1f ps, %6.1f from the cells and %6.1f from the capacitance" \
        $class [expr {$before - $after}] [expr {$before - $cells}] [expr {$cells - $after}]
}
report "Worst slack lost"
foreach class {all loop fed other} {
    if {[dict get $built $class endpoints]} {
        report [loss $class]
    }
}
set largest {0.0 -}
dict for {end entry} [dict get $whatif ends] {
    set lost [expr {[lindex [dict get $built ends $end] 0] - [lindex $entry 0]}]
    if {$lost > [lindex $largest 0]} {
        set largest [list $lost $end]
    }
}
report [format "  largest at one endpoint %.1f ps (%s)" {*}$largest]
set whatif_tns [dict get $whatif all tns]
if {$whatif_tns < 0} {
    report [format "  share of the what-if TNS: loop %.0f%%, fed %.0f%%" \
        [expr {100.0 * [dict get $whatif loop tns] / $whatif_tns}] \
        [expr {100.0 * [dict get $whatif fed tns] / $whatif_tns}]]
}
report ""

# Worst paths of the what-if
set ranked {}
dict for {end entry} [dict get $whatif ends] {
    lappend ranked [list [lindex $entry 0] $end]
}
set ranked [lsort -real -index 0 $ranked]

proc path_row {end} {
    lassign [dict get $::whatif ends $end] slack start class
    set before [lindex [dict get $::built ends $end] 0]
    format "  %8.1f %8.1f %6.1f  %-9s %s -> %s" $slack $before [expr {$before - $slack}] $class $start $end
}
report "Worst what-if paths: slack, slack as built, lost, class, start -> end"
foreach item [lrange $ranked 0 [expr {$path_count - 1}]] {
    report [path_row [lindex $item 1]]
}
report "Worst what-if loop paths"
set shown 0
foreach item $ranked {
    set end [lindex $item 1]
    if {[lindex [dict get $whatif ends $end] 2] ne "loop"} continue
    report [path_row $end]
    if {[incr shown] >= 5} break
}
report ""

# ============================================================================
# ECO estimate
# ============================================================================

# Every instance on the worst path to a failing endpoint, banned ones apart
set cone [dict create]
foreach inst [dict keys [dict get $whatif cone]] {
    if {![dict exists $swapped $inst]} {
        dict set cone $inst 1
    }
}
report "ECO estimate"
report [format "  failing endpoints            %6d (loop %d, fed %d, other %d)" \
    [dict get $whatif all failing] [dict get $whatif loop failing] \
    [dict get $whatif fed failing] [dict get $whatif other failing]]
report [format "  instances on failing paths   %6d (worst path of each failing endpoint)" [dict size $cone]]

# Every instance with a failing path through it, banned ones apart
set failing_cells 0
foreach inst [get_cells *] {
    if {[dict exists $swapped [get_full_name $inst]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < 0} {
            incr failing_cells
            break
        }
    }
}
report [format "  instances with negative slack %5d, budget %d" $failing_cells $budget]

# A timing repair on this copy, with the banned cells barred, counts what the
# ECO would change: new cells or pin connections, and lost cells. It works on
# estimated wires, and its new cells are not legalized.
# The repair's options come from the tool layer (ECO_REPAIR_OPTIONS), since
# its default at placement resizes every cell, failing paths or not.
proc instance_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend connections [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [plain_name $inst] [list [[$inst getMaster] getName] $connections]
    }
    return $states
}

if {$trial_repair && $parasitics eq "extracted"} {
    report "  trial repair                 none on extracted wires; PARASITICS=global_route gives one"
} elseif {$trial_repair} {
    set repair_options [setting ECO_REPAIR_OPTIONS {}]
    set before_repair  [instance_states]

    set_dont_use [get_lib_cells -quiet [lmap cell [dict keys $banned] {string cat */ $cell}]]
    set_opt_config -keep_sizing_vt 0
    set start_time [clock seconds]
    repair_timing -setup -setup_margin 0 {*}$repair_options
    set repair_time [expr {[clock seconds] - $start_time}]

    set after_repair [instance_states]
    set resized    0
    set rewired    0
    set added      0
    set slvt_after 0
    dict for {name state} $after_repair {
        lassign $state master connections
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt_after
        }
        if {![dict exists $before_repair $name]} {
            incr added
            continue
        }
        lassign [dict get $before_repair $name] old_master old_connections
        if {$old_master ne $master} {
            incr resized
        } elseif {$old_connections ne $connections} {
            incr rewired
        }
    }
    set removed  [expr {[dict size $before_repair] - ([dict size $after_repair] - $added)}]
    set changed  [expr {$resized + $rewired + $added + $removed}]
    set repaired [timing_summary "trial repair"]

    report "  trial repair options         [expr {$repair_options eq "" ? "none" : $repair_options}]"
    report [format "  trial repair changed         %6d (%d resized, %d rewired, %d added, %d removed), budget %d, %d s" \
        $changed $resized $rewired $added $removed $budget $repair_time]
    report [format "  SLVT after the trial repair  %5.1f%%" [expr {100.0 * $slvt_after / ($logic_count + $added - $removed)}]]
    report [format "  %-24s %9s %11s %7s   %9s %11s %7s   %9s %11s %7s" "" WNS TNS failing "loop WNS" "loop TNS" failing "fed WNS" "fed TNS" failing]
    report [summary_line $repaired]
}

close $report_file
if {$parasitics eq "extracted"} {
    file delete $report_dir/whatif_${stage}_built.spef $report_dir/whatif_${stage}_update.spef
}

# The database on disk is left as it was: nothing is written back
exit 0
