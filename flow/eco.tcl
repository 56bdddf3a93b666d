# ----------------------------------------------------------------------------
# eco.tcl  Late kit update ECO on the frozen routed database
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

foreach name {FROZEN_DB KIT_UPDATE_DIR FUNC_SDC ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

set update_dir  $::env(KIT_UPDATE_DIR)
set banned_file $update_dir/banned_cells.txt
set rc_file     $update_dir/setRC_update.tcl
set rules_file  $update_dir/rcx_patterns_update.rules
set eco_dir     $::env(ECO_DIR)
set budget_share 0.04

foreach file [list $::env(FROZEN_DB) $::env(FUNC_SDC) $banned_file $rc_file $rules_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $eco_dir

read_db $::env(FROZEN_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ============================================================================
# Wires of the update
# ============================================================================

source $rc_file
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

# The one rule set of the update serves both corners
proc extract_update {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules_file
    write_spef $::eco_dir/$name.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $::eco_dir/$name.spef
    }
}

proc slack_line {label} {
    set setup [worst_slack -max -corner slow]
    set hold  [worst_slack -min -corner fast]
    puts [format "eco: %-28s setup SS %8.1f ps   hold FF %8.1f ps" $label $setup $hold]
    return [list $setup $hold]
}

extract_update frozen_update
set slack_frozen [slack_line "frozen, update wires"]

# ============================================================================
# Frozen state
# ============================================================================

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Logic instances: standard cells with signal pins, no taps, fill or macros
proc is_logic {master} {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || ![string match CORE* $type]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

proc instance_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set frozen [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [plain_name $inst] [instance_state $inst]
    } elseif {[is_logic $master]} {
        dict set frozen [plain_name $inst] [instance_state $inst]
    }
}
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

set pins [dict create]
foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] [pin_shapes $bterm]
}
set logic_count [dict size $frozen]
set budget      [expr {int($budget_share * $logic_count)}]

# ============================================================================
# Banned cells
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

# Replaced in place. The port buffers are dont_touch, so that is lifted for
# the swap alone and set again.
set replaced    [dict create]
set rule_counts [dict create]
set untouched   0
foreach rule $rules {
    dict set rule_counts $rule 0
}
foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![dict exists $banned $old_name]} continue
    lassign [dict get $banned $old_name] rule replacement
    set new_master [$db findMaster $replacement]
    if {$new_master eq "NULL"} {
        fail "no master $replacement to replace $old_name"
    }
    set dont_touch [$inst isDoNotTouch]
    if {$dont_touch} {
        $inst setDoNotTouch 0
        incr untouched
    }
    if {![$inst swapMaster $new_master]} {
        fail "cannot swap [plain_name $inst] ($old_name) to $replacement"
    }
    if {$dont_touch} {
        $inst setDoNotTouch 1
    }
    dict set replaced [plain_name $inst] $rule
    dict incr rule_counts $rule
}

set_dont_use [get_lib_cells -quiet [lmap cell [dict keys $banned] {string cat */ $cell}]]
set slack_swapped [slack_line "banned cells replaced"]

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental

# Limits, then setup by sizing alone; buffers only where sizing leaves a miss
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin 0 -sequence size -skip_buffer_removal
if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin 0 -setup_margin 0 -skip_buffer_removal

# A net under case analysis carries no slew in timing, so the scan_en and
# scan_mode trees are repaired again with their ports free, as in routing,
# with 20% in hand. On the layout of the ring allowance of six the repairs
# above left six scan enables at 0.338 ns in sign-off's extraction, and with
# 20% in hand for the first repair an inverter of that tree went from x6 to
# x1 and its scan enables read 0.528 ns, against 0.32.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ============================================================================
# Changed instances
# ============================================================================

proc changed_instances {} {
    set changed [dict create]
    foreach inst [$::block getInsts] {
        set name [plain_name $inst]
        if {[dict exists $::frozen $name]} {
            if {[instance_state $inst] ne [dict get $::frozen $name]} {
                dict set changed $name $inst
            }
        } elseif {[is_logic [$inst getMaster]]} {
            dict set changed $name $inst
        }
    }
    return $changed
}

# Only new and changed cells move in legalization; the others are locked
# and get their own status back after it
set changed [changed_instances]
set held    {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [plain_name $inst]] || [[$inst getMaster] isBlock]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# ============================================================================
# Routes of the touched nets
# ============================================================================

# A Vt twin keeps the cell's pin shapes, so its nets stay routed. Moved and
# resized cells and new ones get their nets routed again.
proc cell_family {name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name {}
}

set changed  [changed_instances]
set rerouted [dict create]
dict for {name inst} $changed {
    if {[dict exists $frozen $name]} {
        lassign [dict get $frozen $name] old_master x y orient
        set same_place [expr {[list $x $y $orient] eq [lrange [instance_state $inst] 1 end]}]
        set same_cell  [expr {[cell_family $old_master] eq [cell_family [[$inst getMaster] getName]]}]
        if {$same_place && $same_cell} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc $eco_dir/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# ============================================================================
# Fill
# ============================================================================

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
# Results
# ============================================================================

set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical_cells $master
    }
}

write_db      $eco_dir/rdoq_eco.odb
write_def     $eco_dir/rdoq_eco.def
write_verilog -remove_cells $physical_cells $eco_dir/rdoq_eco.v
write_sdc     -map_hpins $eco_dir/rdoq_eco.sdc

extract_update rdoq_eco
set slack_eco [slack_line "ECO, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/eco_electrical.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $eco_dir/eco_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $eco_dir/eco_hold_fast.txt

# ============================================================================
# Counts
# ============================================================================

set others     0
set remaining  0
set changed    [changed_instances]
dict for {name inst} $changed {
    if {![dict exists $replaced $name]} {
        incr others
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
        incr remaining
    }
}
set removed 0
dict for {name state} $frozen {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
incr others $removed

set moved_macros 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $macros $name] && [instance_state $inst] ne [dict get $macros $name]} {
        incr moved_macros
    }
}
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {![dict exists $pins [$bterm getName]] || [pin_shapes $bterm] ne [dict get $pins [$bterm getName]]} {
        incr moved_pins
    }
}

set report [open $eco_dir/eco_counts.txt w]
proc report {line} {
    puts $line
    puts $::report $line
}
report "Late kit update ECO"
report ""
report "Banned instances replaced per rule"
foreach rule $rules {
    report [format "  %-16s %6d" $rule [dict get $rule_counts $rule]]
}
report [format "  %-16s %6d   %d of them dont_touch port buffers" total [dict size $replaced] $untouched]
report [format "  %-16s %6d" remaining $remaining]
report ""
report [format "Other instances changed %6d of %d, budget %d (4%%), %d removed" $others $logic_count $budget $removed]
report [format "Macros moved %d, pins moved %d" $moved_macros $moved_pins]
report [format "Nets routed again %d" [dict size $rerouted]]
report ""
report "Worst slack, ps           setup SS   hold FF"
foreach {label pair} [list "frozen, update wires" $slack_frozen "banned cells replaced" $slack_swapped "ECO, extracted" $slack_eco] {
    report [format "  %-24s %8.1f  %8.1f" $label {*}$pair]
}
close $report

if {$remaining || $others > $budget || $moved_macros || $moved_pins} {
    fail "banned instances, changes over the budget, or moved macros or pins remain"
}
exit 0
