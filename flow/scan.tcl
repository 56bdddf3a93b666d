# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap, first placement and chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/scan
file mkdir $stage_dir

read_db $block_dir/pdn/rdoq_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 16
set chain_limit 500

# Synchronizer and reset catch flops stay plain and off the chains: a chain
# through them would load or shift their metastable first stage
set off_chain {u_core_reset.* u_fab_reset.* u_core_up.* *_sync.stage1* *_sync.stage2*}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc is_off_chain {inst} {
    foreach pattern $::off_chain {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Swap
# ============================================================================

# Each flop is replaced by the scan flop of its drive and threshold voltage
# under the same name. The database swaps masters only between equal pin
# lists, so the instance is made anew on the nets of D, CLK and QN; SE joins
# scan_en now, SI joins its chain below.
set scan_enable [port_net scan_en]
set scan_flops  {}
set kept_plain  0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    if {[is_off_chain $inst]} {
        incr kept_plain
        continue
    }
    if {$edge eq "L"} {
        error "falling-edge flop [plain_name $inst]: the chains assume rising edges"
    }
    set master [find_master SDFHx${drive}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    lappend scan_flops $scan
}

global_connect

puts "Scan: [llength $scan_flops] flops swapped, $kept_plain synchronizer flops kept plain"

# ============================================================================
# First placement
# ============================================================================

# Only to order the chains by location; timing-driven placement follows in
# the placement stage
global_placement -density 0.6

# ============================================================================
# Clock domains
# ============================================================================

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG*    { set net [[$inst findITerm CLK] getNet] }
            BUF*    -
            CKINV*  -
            INV*    { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

set domains {}
foreach inst $scan_flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "no clock port found for [plain_name $inst]"
    }
    dict lappend domains $root $inst
}

# ============================================================================
# Chains
# ============================================================================

# Chains per domain in proportion to its flops, at least one each. Domains
# go in name order, so the core_clk chains come first and the fab_clk chain
# last, as the constraints of both modes expect.
set shares {}
set given  0
foreach root [lsort [dict keys $domains]] {
    set count [llength [dict get $domains $root]]
    set share [expr {max(1, int(ceil(double($count) / $chain_limit)))}]
    dict set shares $root $share
    incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]] end]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# Serpentine through a slice of the strip: bands of 20 rows from south to
# north, west to east and back
proc serpentine {insts} {
    set band [expr {round(5.4 * [$::block getDbUnitsPerMicron])}]
    set rows {}
    foreach inst $insts {
        dict lappend rows [expr {[y_of $inst] / $band}] $inst
    }
    set order {}
    set east 1
    foreach key [lsort -integer [dict keys $rows]] {
        set line [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} [dict get $rows $key]]
        if {!$east} {
            set line [lreverse $line]
        }
        lappend order {*}$line
        set east [expr {!$east}]
    }
    return $order
}

set chains {}
foreach root [lsort [dict keys $domains]] {
    set insts [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} [dict get $domains $root]]
    set share [dict get $shares $root]
    set count [llength $insts]
    for {set slice 0} {$slice < $share} {incr slice} {
        set first [expr {$slice * $count / $share}]
        set last  [expr {($slice + 1) * $count / $share - 1}]
        set chain [serpentine [lrange $insts $first $last]]
        if {[llength $chain] > $chain_limit} {
            error "a chain of $root holds [llength $chain] flops, over $chain_limit"
        }
        lappend chains [list $root $chain]
    }
}

# Output net of a flop, made if nothing read it
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

set record [open $stage_dir/scan_chains.txt w]
puts $record [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]

set index 0
foreach entry $chains {
    lassign $entry root chain

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL: free it from its tie cell
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $previous

    puts $record [format "%-6d %-10s %6d  %s / %s" $index $root [llength $chain] \
                      [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    incr index
}
close $record

puts "Scan: [llength $chains] chains, [join [lmap root [lsort [dict keys $shares]] {format "%s %d" $root [dict get $shares $root]}] {, }]"

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_scan.odb
write_def $stage_dir/rdoq_scan.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $stage_dir/rdoq_scan.v
