# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, local trees, timing repair at two corners
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/cts
file mkdir $stage_dir

read_db $block_dir/place/rdoq_place.odb
read_sdc $::env(FUNC_SDC)

# Room for the kit update at every legalization
source [file join [file dirname [info script]] padding.tcl]

set db [ord::get_db]

# Clock wires are estimated on M5, not at the platform's 51 ohm/um. Nets
# above the leaves route on M6 and M7.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# ============================================================================
# Regions along the strip
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]
puts [format "Clock regions: bounds %s um" [join [lmap bound $region_bounds { format %.1f $bound }] " "]]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. They are taken off the clock here and hung on the
# register tree once it stands.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "Clock: [llength $sram_pins] SRAM clock pins taken off core_clk"

# ============================================================================
# Clock gates per region
# ============================================================================

# A clock gate whose registers lie in several regions is copied into each
# region that holds at least gate_share of them, so that every region's
# tree starts at its own tap. Smaller groups stay on the first gate.
set gate_share 16

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Middle of a group of pins
proc middle_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of [$iterm getInst]] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    list $x $y
}

proc move_to_middle {inst iterms} {
    lassign [middle_of $iterms] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

set gate_copies 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue

    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach sink [sink_pins $gated_net] {
        dict lappend groups [region_of [$sink getInst]] $sink
    }
    if {[dict size $groups] < 2} continue

    # The gate stays with its largest group
    set home ""
    dict for {region pins} $groups {
        if {$home eq "" || [llength $pins] > [llength [dict get $groups $home]]} {
            set home $region
        }
    }
    set kept [dict get $groups $home]
    dict for {region pins} $groups {
        if {$region eq $home} continue
        if {[llength $pins] < $gate_share} {
            lappend kept {*}$pins
            continue
        }
        set name "[$gate getName]_$region"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $pins {
            $sink disconnect
            $sink connect $copy_net
        }
        move_to_middle $copy $pins
        incr gate_copies
    }
    move_to_middle $gate $kept
}
global_connect
puts "Clock: $gate_copies clock gates copied into the regions of their registers"

# ============================================================================
# Trunk
# ============================================================================

# One tap buffer per region at the middle of its sinks. The trunk runs along
# the free rows under the macros, from the port on the west edge to a spine
# buffer, which feeds three branch buffers: west (between the coefficient and
# west table taps), middle (survivor band) and east (between the east table
# and traceback taps). Every tap is five buffers from the port.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_y    [expr {$core_ly + 10.0}]

set region_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend region_sinks [region_of [$iterm getInst]] $iterm
}

proc pin_names {iterms} {
    lmap iterm $iterms { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

proc input_of {inst} {
    $inst findITerm A
}

# insert_buffer appends a number to the names it is given
proc inserted {inst} {
    $::block findInst [get_name $inst]
}

set taps {}
foreach region $regions {
    if {![dict exists $region_sinks $region]} {
        error "no core_clk sinks in region $region"
    }
    set pins [dict get $region_sinks $region]
    dict set taps $region [inserted [insert_buffer -buffer_cell $trunk_cell \
        -load_pins [get_pins [pin_names $pins]] -location [middle_of $pins] \
        -buffer_name clock_tap_$region -net_name core_clk_$region]]
}

proc branch {name x loads} {
    set pins [get_pins [pin_names [lmap inst $loads { input_of $inst }]]]
    inserted [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins \
                  -location [list $x $::trunk_y] -buffer_name clock_$name -net_name core_clk_$name]
}

proc x_of {inst} {
    lindex [location_of $inst] 0
}

proc between {first second} {
    expr {([x_of $first] + [x_of $second]) / 2}
}

set west_branch   [branch branch_west   [between [dict get $taps coefficient] [dict get $taps tables_west]] \
                       [list [dict get $taps coefficient] [dict get $taps tables_west]]]
set middle_branch [branch branch_middle [x_of [dict get $taps survivor]] [list [dict get $taps survivor]]]
set east_branch   [branch branch_east   [between [dict get $taps tables_east] [dict get $taps traceback]] \
                       [list [dict get $taps tables_east] [dict get $taps traceback]]]
set spine         [branch spine [between $west_branch $east_branch] [list $west_branch $middle_branch $east_branch]]
branch trunk [expr {($core_lx + [x_of $spine]) / 2}] [list $spine]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y   [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -buffer_cell $trunk_cell -net core_clk -location [list [expr {$core_lx + 2.0}] $port_y] \
    -buffer_name clock_root -net_name core_clk_root

# ============================================================================
# Local trees
# ============================================================================

# Trees on every clock gate first, then on the region taps above them, so
# that each tap's tree is balanced with the gates' trees below it. fab_clk
# gets a tree of its own from its port. The trunk is kept as built.
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew 45
set clock_skew 30

set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_nets [get_nets [[[$inst findITerm GCLK] getNet] getName]]
    }
}
set tap_nets {}
dict for {region tap} $taps {
    lappend tap_nets [get_nets [[[$tap findITerm Y] getNet] getName]]
}
lappend tap_nets [get_nets fab_clk]

foreach nets [list $gate_nets $tap_nets] {
    clock_tree_synthesis -clk_nets $nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
        -max_slew $clock_slew -max_skew $clock_skew
}

set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ============================================================================
# Region balance
# ============================================================================

# The regions' trees differ in depth and the branches in wire, so the
# earlier regions get delay buffers in front of their taps until their mean
# register latency is near the latest region's
set means [balance_regions]

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Each SRAM gets a clock buffer of its own beside its clock pin (25 fF),
# fed from a net of its region's tree with no clock gate above it. Nets are
# tried from the nearest on, and the first that brings the clock no later
# than the target is kept; delay buffers then make up what is missing.
set sram_cell BUFx8_ASAP7_75t_L

proc is_ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[input_of $driver] getNet]
    }
    return 0
}

set tree_nets {}
foreach net [$block getNets] {
    if {![string match *core_clk* [$net getName]]} continue
    set driver ""
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
        lappend places [location_of [$iterm getInst]]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![is_ungated $net]} continue
    lappend tree_nets [list $net [arrival [get_pins "[$driver getName]/Y"]] $places]
}

proc sram_pin {iterm} {
    return "[[$iterm getInst] getName]/clk"
}

proc sram_name {iterm} {
    return "sram_clock_[regsub -all {[^A-Za-z0-9]+} [plain_name [$iterm getInst]] _]"
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets that arrive before the target, nearest first
proc sources_for {iterm target} {
    lassign [pin_place $iterm] pin_x pin_y
    set ranked {}
    foreach candidate $::tree_nets {
        lassign $candidate net driver_arrival places
        if {$driver_arrival > $target - 10.0} continue
        set distance 1e9
        foreach place $places {
            lassign $place x y
            set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        lappend ranked [list $net $distance]
    }
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

# Delay buffers in front of an SRAM clock pin go beside the pin. delay_to
# puts them at the cell's origin, which on a macro lies up to 90 um from its
# clock pin: that wire made both ring SRAMs' clocks about 100 ps late at FF,
# with a slew of 260 ps, and hold repair then padded their inputs with about
# 1,800 buffers.
proc sram_delay_to {iterm target} {
    set pin  [get_pins [sram_pin $iterm]]
    set name [sram_name $iterm]
    set added 0
    set step  $::balance_step
    for {set round 0} {$round < 8} {incr round} {
        set before [arrival $pin]
        if {$target - $before <= $step / 2} break
        insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location [pin_place $iterm] \
            -buffer_name ${name}_delay -net_name ${name}_delayed
        estimate_parasitics -placement
        set step [expr {[arrival $pin] - $before}]
        incr added
    }
    return $added
}

# SRAM clock buffer on a source net, or taken away again. After six tries
# the last net is kept, and its lateness shows in the report.
proc hang_sram {iterm net} {
    set name   [sram_name $iterm]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::sram_cell] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [pin_place $iterm] x y
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    return $buffer
}

proc unhang_sram {iterm buffer} {
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc place_sram_clock {iterm target} {
    set tries 0
    foreach net [sources_for $iterm $target] {
        set buffer [hang_sram $iterm $net]
        incr tries
        if {[arrival [get_pins [sram_pin $iterm]]] <= $target + $::balance_step / 2 || $tries == 6} {
            set added [sram_delay_to $iterm $target]
            return [list [$net getName] $added]
        }
        unhang_sram $iterm $buffer
    }
    error "no clock source for [plain_name [$iterm getInst]]"
}

# First at the mean latency of the region's registers
foreach iterm $sram_pins {
    dict set sram_targets $iterm [dict get $means [region_of [$iterm getInst]]]
    place_sram_clock $iterm [dict get $sram_targets $iterm]
}

# Useful skew: each SRAM is hung again, earlier or later by half the
# difference of its setup slacks in and out, at most sram_skew_limit, so that
# its reads and the paths into it share the slack. Before hold repair the
# reads bind on most tables, and an earlier clock also needs less hold
# padding on the SRAM's inputs.
set sram_skew_limit 60.0
foreach iterm $sram_pins {
    set macro [get_cells -of_objects [get_pins [sram_pin $iterm]]]
    set into  [get_property [find_timing_paths -to   $macro -path_delay max] slack]
    set from  [get_property [find_timing_paths -from $macro -path_delay max] slack]
    set shift [expr {max(-$sram_skew_limit, min($sram_skew_limit, ($from - $into) / 2))}]
    dict set sram_targets $iterm [expr {[dict get $sram_targets $iterm] + $shift}]
    dict set sram_slacks  $iterm [list $into $from]
}
foreach iterm $sram_pins {
    set name [sram_name $iterm]
    $iterm disconnect
    foreach inst [$block getInsts] {
        if {[string match ${name}* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
        }
    }
}
estimate_parasitics -placement
foreach iterm $sram_pins {
    lassign [place_sram_clock $iterm [dict get $sram_targets $iterm]] source added
    lassign [dict get $sram_slacks $iterm] into from
    puts [format "Clock: %-55s setup in %6.1f out %6.1f ps, target %6.1f, %6.1f ps from %s and %d delay buffers" \
              [plain_name [$iterm getInst]]/clk $into $from [dict get $sram_targets $iterm] \
              [arrival [get_pins [sram_pin $iterm]]] $source $added]
}
global_connect

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which the constraints
# compute once the tree stands, so they are read again
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# The gate copies load the scan_en tree, which is constant in this mode and
# still needs its buffers
repair_design -case_ports -slew_margin 10

# scan_en tree
proc buffer_tree {net depth} {
    set buffers 0
    set levels  $depth
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below deepest
        incr buffers [expr {1 + $below}]
        set levels [expr {max($levels, $deepest)}]
    }
    list $buffers $levels
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] scan_buffers scan_levels
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        incr enable_pins
    }
}
puts "Clock: scan_en reaches $enable_pins scan and clock gate enables through $scan_buffers buffers in $scan_levels levels"

report_clock_skew > $stage_dir/cts_skew_before_repair.txt
report_worst_slack -max  > $stage_dir/cts_slack_before_repair.txt
report_worst_slack -min >> $stage_dir/cts_slack_before_repair.txt

# Setup keeps a margin for the routes to come, hold one for extraction
set setup_margin 40
set hold_margin  15

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin 0
repair_design -case_ports -slew_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

stage_reports $stage_dir cts

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_cts.odb
write_def $stage_dir/rdoq_cts.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $stage_dir/rdoq_cts.v
