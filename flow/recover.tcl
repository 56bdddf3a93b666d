# ----------------------------------------------------------------------------
# recover.tcl  Threshold voltage recovery on the routed layout
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/recover
file mkdir $stage_dir

read_db $block_dir/route/rdoq_route.odb
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The routed wires as the sign-off extraction reads them, at both corners
foreach corner $timing_corners {
    read_spef -corner $corner $stage_dir/rdoq_SS.spef
}

# ============================================================================
# Settings
# ============================================================================

# Slack kept at SS after each swap, in ps, and the steps of slack above it
# at which cells are tried, largest first. A swap to the next higher
# threshold voltage keeps the footprint and the pins, so the routes stay.
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin  $::env(RECOVER_HOLD_MARGIN)
set slack_steps  {200 120 80 60 45 35 25 18 12 6 0}
set tolerance    0.5

# Output slews stay under the library's 320 ps less the 10% that the
# repairs of the routing stage keep in hand
set slew_limit   288
set next_vt      [dict create SL L L R]

set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
proc worst_setup {} { expr {[sta::worst_slack_scene $::slow_scene max] * 1e12} }
proc worst_hold  {} { expr {[sta::worst_slack_scene $::fast_scene min] * 1e12} }

# ============================================================================
# Candidates
# ============================================================================

# Cells on the clock network keep their voltage, registers and clock gates
# among them, since their clock pins load the tree's leaves and a swap moves
# the arrival at every neighbour. So do the fixed port buffers.
set clock_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return $vt
    }
    return ""
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" name
    return $name
}

proc vt_counts {} {
    set counts [dict create SL 0 L 0 R 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set vt [vt_of $master]
        dict incr counts [expr {$vt eq "" ? "other" : $vt}]
    }
    return $counts
}

# Worst slack over a cell's pins, in ps: setup at SS or hold at FF
proc cell_slack {cell property} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst output slew of a cell at SS, in ps
proc cell_slew {cell} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Worst setup slack at the drivers of a cell's inputs, whose load it sets
proc driver_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set slack [get_property $driver slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Worst setup slack at the outputs of the cells that a cell drives. The
# timer carries the worst slew at each pin, so a slower output slew also
# slows a load's other arcs, on paths through none of the swapped cell's pins.
proc load_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slack [cell_slack [get_cells -of_objects $load] slack_max]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc limit_misses {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set misses [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $misses
}

set start_misses [limit_misses $stage_dir/limits_before.txt]
set start_counts [vt_counts]
set start_setup  [worst_setup]
set start_hold   [worst_hold]
puts [format "recover: start setup %.1f ps, hold %.1f ps, %s" $start_setup $start_hold $start_counts]

# A layout that starts under a margin keeps its worst slack instead
set setup_margin [expr {min($setup_margin, $start_setup)}]
set hold_margin  [expr {min($hold_margin, $start_hold)}]

# ============================================================================
# Swaps
# ============================================================================

# Each round swaps every candidate whose slack is above the margin by the
# step, then takes back the swaps on cells that fell under the margin,
# worst first, until the design meets it again.
set swapped [dict create]
foreach from {SL L} {
    set to [dict get $next_vt $from]
    foreach step $slack_steps {
        set round {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[vt_of $master] ne $from || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
            set target [twin $master $to]
            if {![llength [get_lib_cells -quiet */$target]] || [get_property [lindex [get_lib_cells */$target] 0] dont_use]} continue
            set cell [get_cells $name]
            if {[cell_slack $cell slack_max] >= $setup_margin + $step && [cell_slew $cell] < 0.75 * $slew_limit} {
                lappend round [list $cell $master $target]
            }
        }
        foreach swap $round {
            lassign $swap cell master target
            replace_cell $cell $target
        }

        # Swaps that break the slew limit go back first
        foreach swap $round {
            lassign $swap cell master target
            if {[cell_slew $cell] > $slew_limit} {
                replace_cell $cell $master
            }
        }

        # Half of the swapped cells on failing paths go back at a time,
        # those with the least slack first. A swap also changes the load on
        # the cell's drivers and the slew at its loads, which can miss the
        # margin on a path through none of the swapped cells, so their
        # slack counts too, and where none is found the search widens by
        # 2 ps at a time before the round's swaps go back by halves.
        set widening 0
        while {[worst_setup] < $setup_margin - $tolerance || [worst_hold] < $hold_margin - $tolerance} {
            set losers {}
            foreach swap $round {
                lassign $swap cell master target
                if {[get_property $cell ref_name] ne $target} continue
                set setup_slack [expr {min([cell_slack $cell slack_max], [driver_slack $cell], [load_slack $cell]) - $setup_margin - $widening}]
                set hold_slack  [expr {[cell_slack $cell slack_min] - $hold_margin}]
                if {$setup_slack < 0 || $hold_slack < 0} {
                    lappend losers [list [expr {min($setup_slack, $hold_slack)}] $cell $master]
                }
            }
            if {![llength $losers]} {
                if {$widening < 20} {
                    incr widening 2
                    continue
                }
                set standing {}
                foreach swap $round {
                    lassign $swap cell master target
                    if {[get_property $cell ref_name] eq $target} {
                        lappend standing [list [expr {min([cell_slack $cell slack_max], [driver_slack $cell], [load_slack $cell])}] $cell $master]
                    }
                }
                if {![llength $standing]} break
                set standing [lsort -real -index 0 $standing]
                foreach swap [lrange $standing 0 [expr {([llength $standing] - 1) / 2}]] {
                    lassign $swap slack cell master
                    replace_cell $cell $master
                }
                set widening 0
                continue
            }
            set losers [lsort -real -index 0 $losers]
            foreach loser [lrange $losers 0 [expr {([llength $losers] - 1) / 2}]] {
                lassign $loser slack cell master
                replace_cell $cell $master
            }
        }
        set kept 0
        foreach swap $round {
            lassign $swap cell master target
            if {[get_property $cell ref_name] eq $target} {
                dict set swapped [get_full_name $cell] $master
                incr kept
            }
        }
        puts [format "recover: %s to %s at %4d ps over the margin: %5d tried, %5d kept, setup %.1f ps, hold %.1f ps" \
            $from $to $step [llength $round] $kept [worst_setup] [worst_hold]]
    }
}

# ============================================================================
# Results
# ============================================================================

set end_counts [vt_counts]
puts [format "recover: end setup %.1f ps, hold %.1f ps, %s, %d cells swapped" \
    [worst_setup] [worst_hold] $end_counts [dict size $swapped]]
set end_misses [limit_misses $stage_dir/limits_after.txt]
puts "recover: slew and capacitance misses $start_misses before, $end_misses after"
if {[worst_setup] < $setup_margin - $tolerance || [worst_hold] < $hold_margin - $tolerance || $end_misses > $start_misses} {
    puts "recover: FAIL, the margins or limits are not kept"
    exit 1
}

set handle [open $stage_dir/swapped_cells.txt w]
dict for {name master} $swapped {
    puts $handle "$name $master [get_property [get_cells $name] ref_name]"
}
close $handle

write_db  $stage_dir/rdoq_recover.odb
write_def $stage_dir/rdoq_recover.def
