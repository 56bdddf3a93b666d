# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion and skew per clock and region
# ----------------------------------------------------------------------------

# Inputs from the environment: LAYOUT (database), CORNER (slow or fast),
# SDC, REPORT, and SPEF for routed layouts (placement estimates without it).
# One corner a session, as the sign-off timing reads it.

set timing_corners [list $::env(CORNER)]
source flow/libraries.tcl

read_db $::env(LAYOUT)
set clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

source flow/regions.tcl

set report [open $::env(REPORT) w]
proc say {line} {
    puts $::report $line
    puts $line
}

# Late arrival of the rising clock edge at a pin, in ps, derates included
proc latency_of {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc statistics {values} {
    set count [llength $values]
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list $count [lindex $sorted 0] [expr {$total / $count}] [lindex $sorted end]
}

proc row {name values} {
    lassign [statistics $values] count low mean high
    format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]
}

say "Clock latency at register clock pins, corner $::env(CORNER), ps (late arrival, derated)"
say ""

foreach clock {core_clk fab_clk} {
    set by_region {}
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set latency [latency_of $pin]
        lappend all $latency
        dict lappend by_region [region_of $inst] $latency
    }
    if {[llength $all] == 0} {
        error "no registers on $clock"
    }
    set clock_mean [lindex [statistics $all] 2]
    dict set means $clock $clock_mean
    lassign [statistics $all] count least mean most
    dict set skews $clock [expr {$most - $least}]

    say [format "%-14s %6s %8s %8s %8s %8s" $clock registers least mean most skew]
    say [row all $all]
    foreach region $regions {
        if {[dict exists $by_region $region]} {
            say [row $region [dict get $by_region $region]]
            dict set region_means $clock $region [lindex [statistics [dict get $by_region $region]] 2]
        }
    }
    say ""
}

# SRAM clock pins against the registers of their region and of the clock
say [format "%-56s %-12s %8s %10s %10s" "SRAM clock pin" region latency "to region" "to clock"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin     [get_pins "[$inst getName]/clk"]
    set latency [latency_of $pin]
    set region  [region_of $inst]
    say [format "%-56s %-12s %8.1f %+10.1f %+10.1f" [get_full_name $pin] $region $latency \
             [expr {$latency - [dict get $region_means core_clk $region]}] \
             [expr {$latency - [dict get $means core_clk]}]]
}

# Skew limit
# Register skew of each clock is held to a share of its period (5% unless
# SKEW_LIMIT_PCT says otherwise), the bound the plan gives the strip's trunk.
set limit_pct 5.0
if {[info exists ::env(SKEW_LIMIT_PCT)]} {
    set limit_pct $::env(SKEW_LIMIT_PCT)
}
say ""
set failed 0
foreach clock {core_clk fab_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {$period * $limit_pct / 100.0}]
    set skew   [dict get $skews $clock]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    say [format "skew %-8s %s %.1f ps, limit %.1f ps (%.1f%% of %.0f ps)" $clock $verdict $skew $limit $limit_pct $period]
}

close $report

if {$failed} {
    error "clock skew over its limit"
}
