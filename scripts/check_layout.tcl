# ----------------------------------------------------------------------------
# check_layout.tcl  Floorplan, pin, macro and scan chain targets
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]

set target_utilization 48.0
set utilization_slack  1.0
set target_aspect      4.0
set least_channel      5.0
set least_pin_channel  15.0
set least_halo         1.0
set chain_count        16
set chain_limit        500
set fab_chains         {15}
set off_chain          {u_core_reset.* u_fab_reset.* u_core_up.* *_sync.stage1* *_sync.stage2*}

set misses 0

proc result {name passed text} {
    if {!$passed} {
        incr ::misses
    }
    puts [format "%-12s %-4s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc load {layout} {
    if {![file exists $layout]} {
        error "no layout $layout"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        set ::physical_only 1
        source [file join $::script_dir .. flow libraries.tcl]
        read_def $layout
    }
    set ::block [ord::get_db_block]
    set ::dbu   [$::block getDbUnitsPerMicron]
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc is_physical {master} {
    expr {[string match "CORE_*" [$master getType]] && [$master getType] ne "CORE"}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_of {object} {
    corners [$object getBBox]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Gap between two boxes that face each other across x or y, else -1
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ay0 < $by1 && $by0 < $ay1} {
        return [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    }
    if {$ax0 < $bx1 && $bx0 < $ax1} {
        return [expr {max($by0 - $ay1, $ay0 - $by1)}]
    }
    return -1
}

# ============================================================================
# Floorplan stage
# ============================================================================

proc check_floorplan {} {
    set core [$::block getCoreArea]
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]

    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[is_physical $master]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    result utilization [expr {abs($utilization - $::target_utilization) <= $::utilization_slack}] \
        [format "%.2f %% of the core (cells and macros, taps aside), target %.0f +- %.0f" \
             $utilization $::target_utilization $::utilization_slack]

    set aspect [expr {$core_width / $core_height}]
    result outline [expr {abs($aspect - $::target_aspect) < 0.1}] \
        [format "core %.3f x %.3f um, %.2f:1, target %.0f:1" $core_width $core_height $aspect $::target_aspect]
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

proc check_macros {} {
    set core [$::block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set grid [expr {round(0.001 * $::dbu)}]

    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    result macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"

    set faults {}
    foreach inst $macros {
        set name [plain_name $inst]
        set box  [box_of $inst]
        lassign $box x0 y0 x1 y1
        lassign $core_box cx0 cy0 cx1 cy1

        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name turned [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [box_of $other]
            if {[overlap $box $other_box]} {
                lappend faults "$name overlaps [plain_name $other]"
            }
            set distance [gap $box $other_box]
            if {$distance >= 0 && [um $distance] < $::least_channel} {
                lappend faults [format "%s is %.2f um from %s" $name [um $distance] [plain_name $other]]
            }
        }

        # The M4 pins are on the west edge in R0 and on the east edge in MY
        set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
        set reach $cx1
        set near  $cx0
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [box_of $other] ox0 oy0 ox1 oy1
            if {!($oy0 < $y1 && $y0 < $oy1)} continue
            if {$pin_side eq "east" && $ox0 >= $x1} { set reach [expr {min($reach, $ox0)}] }
            if {$pin_side eq "west" && $ox1 <= $x0} { set near  [expr {max($near, $ox1)}] }
        }
        set channel [expr {$pin_side eq "east" ? [um [expr {$reach - $x1}]] : [um [expr {$x0 - $near}]]}]
        if {$channel < $::least_pin_channel} {
            lappend faults [format "%s faces %.2f um of logic on its pin side (%s)" $name $channel $pin_side]
        }

        # Keep-out: a halo, and no row inside it
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend faults "$name has no halo"
            continue
        }
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        if {[um [tcl::mathfunc::min {*}$margins]] < $::least_halo} {
            lappend faults "$name has a halo under $::least_halo um"
        }
        set keep_out [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                           [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        foreach row [$::block getRows] {
            if {[overlap $keep_out [box_of $row]]} {
                lappend faults "row [$row getName] enters the keep-out of $name"
                break
            }
        }
        set blocked 0
        lassign $keep_out kx0 ky0 kx1 ky1
        lassign [corners [$::block getDieArea]] dx0 dy0 dx1 dy1
        foreach blockage [$::block getBlockages] {
            lassign [box_of $blockage] bx0 by0 bx1 by1
            if {$bx0 <= max($kx0, $dx0) && $by0 <= max($ky0, $dy0) && $bx1 >= min($kx1, $dx1) && $by1 >= min($ky1, $dy1)} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend faults "no placement blockage covers the keep-out of $name"
        }
    }
    result macros [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "R0 or MY, fixed, inside the core, channels of $::least_channel um, pins facing logic"}]
    result keep_outs [expr {![llength [lsearch -all -glob $faults "*halo*"]] && ![llength [lsearch -all -glob $faults "*keep-out*"]]}] \
        "halo, placement blockage and no rows around each macro"
}

# ============================================================================
# Pins
# ============================================================================

# Horizontal span of the macros of one master
proc span_of {master_name} {
    set x0 {}
    set x1 {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        lassign [box_of $inst] a b c d
        lappend x0 $a
        lappend x1 $c
    }
    if {![llength $x0]} {
        error "no $master_name macro"
    }
    list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]
}

proc check_pins {} {
    set die [$::block getDieArea]
    set coefficient_span [span_of fakeram_256x128]
    set traceback_span   [span_of fakeram7_256x256]

    set faults {}
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend faults "$name has no pin"
            continue
        }
        incr count
        foreach pin $pins {
            if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                lappend faults "$name is not placed"
            }
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set side ""
                if {[$box yMax] >= [$die yMax]} { set side top }
                if {[$box yMin] <= [$die yMin]} { set side bottom }
                if {[$box xMin] <= [$die xMin]} { set side left }
                if {[$box xMax] >= [$die xMax]} { set side right }

                switch -glob -- $name {
                    coef_*  { set want top;    set layers {M5 M7}; set span $coefficient_span }
                    lvl_*   { set want bottom; set layers {M5 M7}; set span $traceback_span }
                    default { set want left;   set layers {M4 M6}; set span {} }
                }
                if {$side ne $want} {
                    lappend faults "$name on the [expr {$side eq {} ? {inside} : $side}] edge, not $want"
                } elseif {$layer ni $layers} {
                    lappend faults "$name on $layer, not [join $layers /]"
                } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
                    lappend faults [format "%s at x %.2f um, beside its macros (%.2f to %.2f)" $name [um $x] \
                                        [um [lindex $span 0]] [um [lindex $span 1]]]
                }
            }
        }
    }
    result pins [expr {$count > 0 && ![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$count pins: coef_ north over the coefficient buffers, lvl_ south under the traceback ring, others west"}]
}

# ============================================================================
# Routing layers
# ============================================================================

proc check_layers {} {
    set tech  [[ord::get_db] getTech]
    set lower [$::block getMinRoutingLayer]
    set upper [$::block getMaxRoutingLayer]
    if {$lower <= 0 || $upper <= 0} {
        result layers 0 "the layout holds no signal layer range"
        return
    }
    set lower [[$tech findRoutingLayer $lower] getName]
    set upper [[$tech findRoutingLayer $upper] getName]
    result layers [expr {$lower eq "M2" && $upper eq "M7"}] "signals on $lower to $upper, target M2 to M7"
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_off_chain {inst} {
    foreach pattern $::off_chain {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# Output of a buffer or inverter, or "" for any other cell
proc pass_through {inst} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
            }] NULL]
            if {[pass_through $driver] eq "" || [llength $inputs] != 1} {
                return ""
            }
            set net [lindex $inputs 0]
        }
    }
    return ""
}

# Scan inputs and scan_out ports reached from a net, through buffers
proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net eq ""} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } else {
                set next [pass_through $inst]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    list $loads $ports
}

proc check_scan {} {
    set faults  {}
    set lengths {}
    set stitched {}
    for {set index 0} {$index < $::chain_count} {incr index} {
        set bterm [$::block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "scan_in\[$index\] drives nothing"
            continue
        }
        set net    [$bterm getNet]
        set length 0
        set clocks {}
        set last   ""
        while 1 {
            lassign [chain_loads $net] loads ports
            if {[llength $ports]} {
                if {$ports ne [list "scan_out\[$index\]"] || [llength $loads]} {
                    lappend faults "chain $index ends at [join $ports] beside [llength $loads] scan inputs"
                }
                break
            }
            if {[llength $loads] != 1} {
                lappend faults "chain $index splits or stops after $length flops"
                break
            }
            set inst [lindex $loads 0]
            if {[dict exists $stitched $inst]} {
                lappend faults "chain $index loops at [plain_name $inst]"
                break
            }
            dict set stitched $inst $index
            if {[is_off_chain $inst]} {
                lappend faults "chain $index holds the synchronizer flop [plain_name $inst]"
            }
            dict set clocks [clock_root [$inst findITerm CLK]] 1
            set last $inst
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
        set clocks [dict keys $clocks]
        set want [expr {$index in $::fab_chains ? "fab_clk" : "core_clk"}]
        if {$clocks ne [list $want]} {
            lappend faults "chain $index runs on [expr {[llength $clocks] ? [join $clocks ,] : {no clock}}], not $want"
        }
        if {$length > $::chain_limit} {
            lappend faults "chain $index holds $length flops"
        }
        if {$last ne "" && [string match *stage1* [plain_name $last]]} {
            lappend faults "chain $index ends on a synchronizer first stage"
        }
    }

    # Every flop but the synchronizers is a scan flop on a chain
    set loose {}
    foreach inst [$::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && ![dict exists $stitched $inst]} {
            lappend loose [plain_name $inst]
        }
        if {[string match DFF* $master_name] && ![string match DFFASR* $master_name] && ![is_off_chain $inst]} {
            lappend loose [plain_name $inst]
        }
    }
    if {[llength $loose]} {
        lappend faults "[llength $loose] flops off the chains, such as [lindex $loose 0]"
    }

    result scan [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$::chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock each"}]
}

# ============================================================================
# Checks
# ============================================================================

# The router's database or a DEF, and the checks to run on it. A check that
# cannot run counts as a miss.
set layout $::env(LAYOUT)
if {[catch {load $layout} message]} {
    result layout 0 "cannot read: $message"
} else {
    puts "layout: $layout"
    foreach check $::env(CHECKS) {
        if {$check ni {floorplan macros pins layers scan}} {
            result $check 0 "no such check"
        } elseif {[catch {check_$check} message]} {
            result $check 0 "cannot run: $message"
        }
    }
}

if {$misses} {
    puts "CHECK FAIL: $misses misses"
    exit 1
}
puts "CHECK PASS"
