# ----------------------------------------------------------------------------
# regions.tcl  Clock regions along the strip, found from the macros
# ----------------------------------------------------------------------------

# Regions west to east: coefficient buffers, table columns west of the
# survivor band, the band, table columns east of it, traceback ring

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc location_of {inst} {
    lmap value [$inst getLocation] { microns $value }
}

proc span_of {insts} {
    set low  1e9
    set high -1e9
    foreach inst $insts {
        set box  [$inst getBBox]
        set low  [expr {min($low, [microns [$box xMin]])}]
        set high [expr {max($high, [microns [$box xMax]])}]
    }
    list $low $high
}

set core        [$block getCoreArea]
set core_lx     [microns [$core xMin]]
set core_ly     [microns [$core yMin]]
set core_ux     [microns [$core xMax]]
set core_uy     [microns [$core yMax]]
set core_middle [expr {($core_lx + $core_ux) / 2}]

set coefficient_macros {}
set traceback_macros   {}
set west_tables        {}
set east_tables        {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128  { lappend coefficient_macros $inst }
        fakeram7_256x256 { lappend traceback_macros $inst }
        fakeram_256x64   -
        fakeram7_128x64  {
            if {[lindex [location_of $inst] 0] < $core_middle} {
                lappend west_tables $inst
            } else {
                lappend east_tables $inst
            }
        }
    }
}

lassign [span_of $coefficient_macros] coefficient_lx coefficient_ux
lassign [span_of $traceback_macros]   traceback_lx   traceback_ux
lassign [span_of $west_tables]        west_tables_lx west_tables_ux
lassign [span_of $east_tables]        east_tables_lx east_tables_ux

# Logic in a table channel belongs to its tables; the survivor band starts
# at the halo of the last column on either side
set region_halo 2.7
set regions     {coefficient tables_west survivor tables_east traceback}
set region_bounds [list \
    [expr {($coefficient_ux + $west_tables_lx) / 2}] \
    [expr {$west_tables_ux + $region_halo}] \
    [expr {$east_tables_lx - $region_halo}] \
    [expr {($east_tables_ux + $traceback_lx) / 2}]]

proc region_of_x {x} {
    set index 0
    foreach bound $::region_bounds {
        if {$x < $bound} {
            break
        }
        incr index
    }
    lindex $::regions $index
}

proc region_of {inst} {
    region_of_x [lindex [location_of $inst] 0]
}

# ============================================================================
# Clock balance
# ============================================================================

# Delay buffers of the balance, and the wire estimate that times them: the
# placement's before routing, the global routes' after
set delay_cell   BUFx3_ASAP7_75t_L
set balance_step 20.0
if {![info exists estimate_source]} {
    set estimate_source -placement
}

# Late arrival of the rising clock edge at a pin
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# Mean clock latency of the core_clk registers of each region
proc region_means {} {
    set sums {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend sums [region_of $inst] [arrival $pin]
    }
    set means {}
    dict for {region values} $sums {
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        dict set means $region [expr {$total / [llength $values]}]
    }
    return $means
}

# Delay buffers in front of a pin until its clock arrives within half a
# buffer's delay of the target
proc delay_to {pin_name target name} {
    global delay_cell balance_step estimate_source
    set added 0
    set step  $balance_step
    for {set round 0} {$round < 8} {incr round} {
        set before [arrival [get_pins $pin_name]]
        if {$target - $before <= $step / 2} break
        set inst [$::block findInst [get_name [get_cells -of_objects [get_pins $pin_name]]]]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] -location [location_of $inst] \
            -buffer_name ${name}_delay -net_name ${name}_delayed
        estimate_parasitics $estimate_source
        set step [expr {[arrival [get_pins $pin_name]] - $before}]
        incr added
    }
    return $added
}

# Taps of the regions, found by name
proc region_taps {} {
    set taps {}
    foreach region $::regions {
        foreach inst [$::block getInsts] {
            if {[string match clock_tap_${region}* [$inst getName]]} {
                dict set taps $region $inst
            }
        }
        if {![dict exists $taps $region]} {
            error "no clock tap in region $region"
        }
    }
    return $taps
}

# Delay in front of the taps of the earlier regions, up to the latest
proc balance_regions {} {
    set means  [region_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {region tap} [region_taps] {
        set lag   [expr {$latest - [dict get $means $region]}]
        set input "[$tap getName]/A"
        set added [delay_to $input [expr {[arrival [get_pins $input]] + $lag}] clock_$region]
        puts [format "Clock: region %-12s mean %6.1f ps, %d delay buffers" $region [dict get $means $region] $added]
    }
    set means [region_means]
    puts "Clock: region means after balance [join [lmap region $::regions { format %.1f [dict get $means $region] }] { }] ps"
    return $means
}
