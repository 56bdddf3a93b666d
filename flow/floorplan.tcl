# ----------------------------------------------------------------------------
# floorplan.tcl  Strip outline, macro columns, rows, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/floorplan
file mkdir $stage_dir

read_verilog $block_dir/synth/rdoq_synth.v
link_design rdoq
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set core_margin 1.08

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A level's outline is frozen with its pins, so that the pins agreed with
# the neighbours hold through any change of the netlist, and the utilization
# that results is only reported. A level not yet frozen gets the 4:1 core of
# the starting utilization, to be written into its settings with a pin table.
set start_utilization 48.0
set aspect            4.0
set core_area   [expr {100.0 * ($cell_area + $macro_area) / $start_utilization}]
set start_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width) + 2 * $core_margin}]
set start_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height) + 2 * $core_margin}]
if {![info exists ::env(DIE_SIZE)] || [llength $::env(DIE_SIZE)] != 2} {
    puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
    puts [format "Floorplan: die %.3f x %.3f um at %.0f%% utilization" $start_width $start_height $start_utilization]
    error "the level has no frozen outline (DIE_SIZE)"
}
lassign $::env(DIE_SIZE) die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "the frozen core is not a whole number of sites and rows"
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals stay below M8 and M9, which carry the power mesh
set_routing_layers -signal M2-M7

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $macro_area $utilization $core_width $core_height $die_width $die_height]

# ============================================================================
# Macros
# ============================================================================

# Keep-out around every macro: no rows and no cells. Two halos fill the gap
# between macros that stand back to back or one above the other.
set halo        2.7
set back_gap    5.4
set stack_gap   5.4
# Pins facing each other across a channel of logic; its rows keep 16.2 um
# between the halos, enough for taps
set pin_channel 21.6
# AHB-Lite slave, register file and synchronizers at the west edge
set west_band   21.6
set least_band  30.0

# Instances of one macro master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Survivor slot of a table macro, from the generate index in its name (the
# database keeps the brackets escaped)
proc slot_of {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> slot]} {
        error "no slot index in [$inst getName]"
    }
    return $slot
}

set coefficient_macros [macros_of fakeram_256x128]
set traceback_macros   [macros_of fakeram7_256x256]
set base_tables        [macros_of fakeram_256x64]
set range_tables       [macros_of fakeram7_128x64]
set survivors          [llength $base_tables]

if {[llength $coefficient_macros] != 2 || [llength $traceback_macros] != 2} {
    error "expected two coefficient and two traceback macros"
}
if {[llength $range_tables] != $survivors || $survivors % 2 != 0} {
    error "expected one base and one range table per survivor, an even number of survivors"
}

foreach inst $base_tables  { dict set base_of  [slot_of $inst] $inst }
foreach inst $range_tables { dict set range_of [slot_of $inst] $inst }

set core_lx [expr {$core_margin}]
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# Macro corner on the site grid in x, on the row grid in y
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Flush with the north edge of the core, so that no short rows lie above
proc place_north {inst x orientation} {
    global core_margin core_uy row_height site_width dbu
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [snap $x $core_margin $site_width]
    set y [snap [expr {$core_uy - $height}] $core_margin $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    return $y
}

proc place_at {inst x y orientation} {
    global core_margin row_height site_width
    set x [snap $x $core_margin $site_width]
    set y [snap $y $core_margin $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc width_of {inst} {
    global dbu
    expr {double([[$inst getMaster] getWidth]) / $dbu}
}

# One table column, pins facing east (MY) or west (R0): base table on top,
# range table below
proc place_column {x slot orientation} {
    global base_of range_of stack_gap dbu
    set base  [dict get $base_of $slot]
    set range [dict get $range_of $slot]
    set top   [place_north $base $x $orientation]
    set range_height [expr {double([[$range getMaster] getHeight]) / $dbu}]
    place_at $range $x [expr {$top - $stack_gap - $range_height}] $orientation
    expr {$x + [width_of $base]}
}

# A pair of table columns, pins facing a shared channel
proc place_column_pair {x left right} {
    global pin_channel
    set x [expr {[place_column $x $left MY] + $pin_channel}]
    place_column $x $right R0
}

# Each half of the slots stands in pairs of columns. With an odd count per
# half, the column next to the survivor band stands alone and faces the band,
# whose logic then serves its pins.
set half_slots   [expr {$survivors / 2}]
set half_pairs   [expr {$half_slots / 2}]
set half_single  [expr {$half_slots % 2}]
set column_width [width_of [dict get $base_of 0]]
set half_width   [expr {$half_slots * $column_width + $half_pairs * $pin_channel \
                            + ($half_pairs + $half_single - 1) * $back_gap}]
set coefficient_width [expr {[width_of [lindex $coefficient_macros 0]] + [width_of [lindex $coefficient_macros 1]] + $pin_channel}]
set traceback_width   [expr {[width_of [lindex $traceback_macros 0]] + [width_of [lindex $traceback_macros 1]] + $pin_channel}]

set survivor_band [expr {$core_width - $west_band - $coefficient_width - $back_gap \
                             - 2 * $half_width - $back_gap - $traceback_width}]
puts [format "Floorplan: survivor band %.1f um wide" $survivor_band]
if {$survivor_band < $least_band} {
    error "the core is too narrow for the macro columns"
}

# Coefficient buffers: pins facing the input channel, coef_ pins above
set x [expr {$core_lx + $west_band}]
lassign $coefficient_macros west east
place_north $west $x MY
set x [expr {$x + [width_of $west] + $pin_channel}]
place_north $east $x R0
set x [expr {$x + [width_of $east] + $back_gap}]

# Table columns of slots 0 to S/2-1 west of the survivor band
for {set pair 0} {$pair < $half_pairs} {incr pair} {
    set slot [expr {2 * $pair}]
    set x [expr {[place_column_pair $x $slot [expr {$slot + 1}]] + $back_gap}]
}
if {$half_single} {
    set x [expr {[place_column $x [expr {$half_slots - 1}] MY] + $back_gap}]
}
set x [expr {$x - $back_gap + $survivor_band}]

# Table columns of slots S/2 to S-1 east of it
if {$half_single} {
    set x [expr {[place_column $x $half_slots R0] + $back_gap}]
}
for {set pair 0} {$pair < $half_pairs} {incr pair} {
    set slot [expr {$half_slots + $half_single + 2 * $pair}]
    set x [expr {[place_column_pair $x $slot [expr {$slot + 1}]] + $back_gap}]
}

# Traceback ring: pins facing the output channel, flush with the east edge,
# lvl_ pins below
lassign $traceback_macros west east
set x [expr {$core_ux - $traceback_width}]
place_north $west $x MY
place_north $east [expr {$core_ux - [width_of $east]}] R0

# The global placer does not keep to rows, so each halo is also a hard
# placement blockage; without these, cells left in the gaps and above the
# north macros moved up to 28 um in legalization and cost 100 ps
set margin [expr {round($halo * $dbu)}]
set die    [$block getDieArea]

# The core grid's straps stop 0.52 um short of a macro's halo, so the two
# rows beneath a macro's south halo reach no strap over the macro's width
# and draw their supply along 0.018 um rails. A level may leave them out
# (SOUTH_KEEPOUT_ROWS), blocked here and without rows below; at eight
# survivors a clock buffer there dropped VSS by 2.54%.
set south_rows [expr {[info exists ::env(SOUTH_KEEPOUT_ROWS)] && $::env(SOUTH_KEEPOUT_ROWS) ne "" ? $::env(SOUTH_KEEPOUT_ROWS) : 0}]
set south_margin [expr {$margin + round($south_rows * $row_height * $dbu)}]
foreach inst [concat $coefficient_macros $traceback_macros $base_tables $range_tables] {
    $inst setPlacementStatus FIRM
    $inst setHalo $margin $south_margin $margin $south_margin 0
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $south_margin, [$die yMin])}] \
        [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]
}

# ============================================================================
# Rows and taps
# ============================================================================

# Row pieces under 14 um beside a macro would get no tap, so none are kept
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -distance       25 \
    -halo_width_x   $halo \
    -halo_width_y   $halo \
    -row_min_width  14

# The rows are cut by each macro's halo, taller in y by the rows beneath the
# south halo (the macros stand flush with the north edge of the core, so
# only those go); the grid then keeps its straps to the halo itself
foreach inst [concat $coefficient_macros $traceback_macros $base_tables $range_tables] {
    $inst setHalo $margin $margin $margin $margin 0
}

# ============================================================================
# Pins
# ============================================================================

# Every signal pin from the agreed table, placed exactly as written there.
# The shapes are drawn in the database, because place_pin rounds a pin of an
# odd size (the 0.069 um depth on M6 and M7) up to the next even one.
set pin_table $::env(PIN_TABLE)
set columns   {edge order pin layer offset_um pitch_um width_um depth_um}

set handle [open $pin_table]
set rows {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {$fields eq $columns} continue
    if {[llength $fields] != [llength $columns]} {
        error "$pin_table: cannot read '$line'"
    }
    lappend rows $fields
}
close $handle

set tech [[ord::get_db] getTech]
set die  [$block getDieArea]
set placed {}
foreach row $rows {
    lassign $row edge order name layer_name offset pitch width depth
    if {[dict exists $placed $name]} {
        error "$pin_table: $name has more than one row"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$pin_table: $name is no port of the design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$pin_table: $name on $layer_name, which is no routing layer"
    }

    # Offsets run from the west end of the north and south edges and from
    # the south end of the west and east edges
    set size  [expr {round($width * $dbu)}]
    set reach [expr {round($depth * $dbu)}]
    set x0    [expr {[$die xMin] + round($offset * $dbu) - $size / 2}]
    set y0    [expr {[$die yMin] + round($offset * $dbu) - $size / 2}]
    switch -- $edge {
        north   { set box [list $x0 [expr {[$die yMax] - $reach}] [expr {$x0 + $size}] [$die yMax]] }
        south   { set box [list $x0 [$die yMin] [expr {$x0 + $size}] [expr {[$die yMin] + $reach}]] }
        west    { set box [list [$die xMin] $y0 [expr {[$die xMin] + $reach}] [expr {$y0 + $size}]] }
        east    { set box [list [expr {[$die xMax] - $reach}] $y0 [$die xMax] [expr {$y0 + $size}]] }
        default { error "$pin_table: $name on no edge '$edge'" }
    }

    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
    dict set placed $name 1
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "$pin_table: no row for [llength $unplaced] ports, such as [join [lrange $unplaced 0 4] {, }]"
}
puts "Floorplan: [dict size $placed] pins from $pin_table"

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_floorplan.odb
write_def $stage_dir/rdoq_floorplan.def
