# ----------------------------------------------------------------------------
# check_layout.tcl  Outline, pin, macro and scan chain targets
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]

set target_utilization 48.0
set utilization_slack  1.0
set core_margin        1.08
set pin_table          [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : [file join $script_dir .. flow pin_order.csv]}]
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
}

# ============================================================================
# Frozen outline
# ============================================================================

proc microns {box} {
    lmap value [corners $box] { format %.3f [um $value] }
}

# The level's frozen die, width and height in um, from its settings
proc check_outline {} {
    if {![info exists ::env(DIE_SIZE)] || [llength $::env(DIE_SIZE)] != 2} {
        error "the level has no frozen outline (DIE_SIZE)"
    }
    lassign $::env(DIE_SIZE) width height
    set ::frozen_die  [list 0 0 $width $height]
    set ::frozen_core [list $::core_margin $::core_margin [expr {$width - $::core_margin}] [expr {$height - $::core_margin}]]
    set die  [microns [$::block getDieArea]]
    set core [microns [$::block getCoreArea]]
    set want_die  [lmap value $::frozen_die  { format %.3f $value }]
    set want_core [lmap value $::frozen_core { format %.3f $value }]
    set faults {}
    if {$die ne $want_die} {
        lappend faults "die ($die), frozen ($want_die)"
    }
    if {$core ne $want_core} {
        lappend faults "core ($core), frozen ($want_core)"
    }
    result outline [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : "die ($die) and core ($core) um as frozen"}]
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

# Rows of the agreed pin table by port name
proc read_pin_table {path} {
    set columns {edge order pin layer offset_um pitch_um width_um depth_um}
    set handle [open $path]
    set text   [read $handle]
    close $handle

    set rows {}
    foreach line [split $text \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line ,]
        if {$fields eq $columns} continue
        if {[llength $fields] != [llength $columns]} {
            error "$path: cannot read '$line'"
        }
        lassign $fields edge order name layer offset pitch width depth
        if {[dict exists $rows $name]} {
            error "$path: $name has more than one row"
        }
        dict set rows $name [list $edge $layer [format %.3f $offset] [format %.3f $width] [format %.3f $depth]]
    }
    if {![dict size $rows]} {
        error "$path: no rows"
    }
    return $rows
}

# Edge, layer, centre offset from the edge's start, width along the edge and
# depth into the die of a pin shape
proc pin_place {box die} {
    lassign [corners $box] x0 y0 x1 y1
    lassign [corners $die] dx0 dy0 dx1 dy1
    set edges {}
    if {$y1 == $dy1} { lappend edges north }
    if {$y0 == $dy0} { lappend edges south }
    if {$x0 == $dx0} { lappend edges west }
    if {$x1 == $dx1} { lappend edges east }
    if {[llength $edges] != 1} {
        set edge [expr {[llength $edges] ? [join $edges /] : "inside"}]
    } else {
        set edge [lindex $edges 0]
    }
    if {$edge in {north south}} {
        set place [list [expr {($x0 + $x1) / 2.0 - $dx0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } else {
        set place [list [expr {($y0 + $y1) / 2.0 - $dy0}] [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
    }
    concat [list $edge [[$box getTechLayer] getName]] [lmap value $place { format %.3f [um $value] }]
}

proc check_pins {} {
    set die   [$::block getDieArea]
    set table [read_pin_table $::pin_table]

    set faults {}
    set count 0
    set seen  {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        dict set seen $name 1
        if {![dict exists $table $name]} {
            lappend faults "$name has no row in the table"
            continue
        }
        set boxes {}
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                lappend faults "$name is not placed"
            }
            lappend boxes {*}[$pin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend faults "$name has [llength $boxes] pin shapes, not one"
            continue
        }
        incr count
        lassign [dict get $table $name] edge layer offset width depth
        lassign [pin_place [lindex $boxes 0] $die] is_edge is_layer is_offset is_width is_depth
        if {$is_edge ne $edge} {
            lappend faults "$name on the $is_edge edge, table $edge"
        } elseif {$is_layer ne $layer} {
            lappend faults "$name on $is_layer, table $layer"
        } elseif {$is_offset ne $offset} {
            lappend faults "$name at $is_offset um on the $edge edge, table $offset"
        } elseif {$is_width ne $width || $is_depth ne $depth} {
            lappend faults "$name $is_width by $is_depth um, table $width by $depth"
        }
    }
    foreach name [dict keys $table] {
        if {![dict exists $seen $name]} {
            lappend faults "the table's $name is no port"
        }
    }
    result pins [expr {$count > 0 && ![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "$count pins on their edge, layer, offset and size of [file tail $::pin_table]"}]

    # The coef_ pins stand over the coefficient buffers and the lvl_ pins
    # under the traceback ring
    set spans [dict create coef_* [span_of fakeram_256x128] lvl_* [span_of fakeram7_256x256]]
    set strays {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        dict for {pattern span} $spans {
            if {![string match $pattern $name]} continue
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$x < [lindex $span 0] || $x > [lindex $span 1]} {
                        lappend strays [format "%s at x %.3f um, beside its macros (%.3f to %.3f)" $name [um $x] \
                                            [um [lindex $span 0]] [um [lindex $span 1]]]
                    }
                }
            }
        }
    }
    result pin_spans [expr {![llength $strays]}] \
        [expr {[llength $strays] ? [join [lrange $strays 0 9] "; "] : "coef_ pins over the coefficient buffers, lvl_ pins under the traceback ring"}]
}

# ============================================================================
# Cells that the kit update bans
# ============================================================================

# For a level built on the updated kit, from the list that the build writes
proc check_banned {} {
    set handle [open $::env(BANNED_CELLS)]
    set banned {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        dict set banned [lindex $line 0] 0
    }
    close $handle
    if {![dict size $banned]} {
        error "no banned cells in $::env(BANNED_CELLS)"
    }
    set count 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $banned $master]} {
            dict incr banned $master
            incr count
        }
    }
    set worst [lrange [lsort -stride 2 -index 1 -integer -decreasing $banned] 0 5]
    result banned [expr {$count == 0}] \
        [expr {$count ? "$count instances of banned cells, such as [dict keys [dict filter $worst value {[1-9]*}]]" \
                      : "no instance of the [dict size $banned] banned cells"}]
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
        if {$check ni {floorplan outline macros pins layers scan banned}} {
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
