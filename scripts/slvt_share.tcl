# ----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of instances against its limit
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
set limit_pct  25.0

# The router's database or a DEF
set layout $::env(LAYOUT)

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set physical_only 1
    source [file join $script_dir .. flow libraries.tcl]
    read_def $layout
}

# Macros, taps and fill are no logic and count in neither figure
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "slvt_share: no threshold voltage in [$master getName]"
        exit 1
    }
    dict incr counts $vt
    incr total
}

if {!$total} {
    puts "slvt_share: no logic instances in $layout"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%-8s %8s %8s" vt cells share]
foreach vt {L R SL} {
    puts [format "%-8s %8d %7.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "%-8s %8d" total $total]

if {$share > $limit_pct} {
    puts [format "SLVT FAIL: %.1f %% of instances, limit %.0f %%" $share $limit_pct]
    exit 1
}
puts [format "SLVT PASS: %.1f %% of instances, limit %.0f %%" $share $limit_pct]
