# ----------------------------------------------------------------------------
# scan_shift_sim.tcl  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname $script_dir]
source [file join $script_dir cell_models.tcl]

# Exit 2: the check could not run; exit 1: a chain is wrong
proc give_up {text} {
    puts "SCAN-SIM FAIL (cannot run): $text"
    exit 2
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
    puts stderr "usage: tclsh scan_shift_sim.tcl NETLIST CHAIN_REPORT WORK_DIR ?REFERENCE_NETLIST?"
    exit 2
}
lassign $argv netlist_path report_path work_dir reference_path

if {![info exists ::env(PLATFORM_DIR)]} {
    give_up "PLATFORM_DIR is not set"
}
set platform_dir $::env(PLATFORM_DIR)
file mkdir $work_dir

# Shifts past the longest chain in each phase
set extra_shifts 64

# ============================================================================
# Netlist
# ============================================================================

proc plain {name} {
    string trim [string trimleft [string trim $name] \\]
}

# Top module of a flat netlist: ports, instances and assigns
proc read_netlist {path} {
    if {![file readable $path]} {
        give_up "no netlist $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text

    set design [dict create ports {} instances {} aliases {}]
    set modules 0
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
            set statement [string trim $statement]
            if {$statement eq ""} {
                continue
            }
        }
        if {[regexp {^module\s} $statement]} {
            incr modules
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
            foreach name [split $names ,] {
                dict set design ports [plain $name] [list $direction $high $low]
            }
            continue
        }
        if {[regexp {^(wire|reg|supply0|supply1|tri)\s} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            dict lappend design aliases [plain $source] [plain $target]
            continue
        }
        if {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
            set pins {}
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set pins $pin [plain $net]
            }
            dict set design instances [plain $name] [list $master $pins]
            continue
        }
        give_up "unparsed netlist statement: [string range $statement 0 120]"
    }
    if {$modules != 1} {
        give_up "$path holds $modules modules, one flat module expected"
    }
    return $design
}

# ============================================================================
# Chain report of the scan stage
# ============================================================================

proc read_report {path} {
    if {![file readable $path]} {
        give_up "no chain report $path"
    }
    set chains {}
    set channel [open $path r]
    gets $channel heading
    if {![regexp {^chain\s+clock\s+flops\s+first / last} $heading]} {
        give_up "unexpected chain report heading: $heading"
    }
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> index clock length first last]} {
            give_up "unparsed chain report line: $line"
        }
        lappend chains [dict create index $index clock $clock length $length first $first last $last]
    }
    close $channel
    if {[llength $chains] == 0} {
        give_up "no chains in $path"
    }
    return $chains
}

# ============================================================================
# Chain tracing
# ============================================================================

# Scan flops by the net on SI, and buffers or inverters by their input
proc index_design {design} {
    set by_scan_in {}
    set by_input   {}
    dict for {name entry} [dict get $design instances] {
        lassign $entry master pins
        if {[string match SDF* $master] && [dict exists $pins SI]} {
            dict lappend by_scan_in [dict get $pins SI] $name
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [dict exists $pins A]} {
            dict lappend by_input [dict get $pins A] $name
        }
    }
    return [list $by_scan_in $by_input]
}

# A net is the output port itself or is assigned to it
proc is_port_net {aliases net port} {
    expr {$net eq $port || ([dict exists $aliases $net] && $port in [dict get $aliases $net])}
}

# Chain loads behind a net: SI pins and the output port, through trees of
# buffers and inverters such as hold repair adds. Each hit is a list of
# {kind name inversions}.
proc chain_loads {design indexes net target} {
    lassign $indexes by_scan_in by_input
    set instances [dict get $design instances]
    set aliases   [dict get $design aliases]
    set hits      {}
    set queue     [list [list $net 0]]
    set seen      [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        if {[is_port_net $aliases $current $target]} {
            lappend hits [list port $target $inversions]
        }
        if {[dict exists $by_scan_in $current]} {
            foreach flop [dict get $by_scan_in $current] {
                lappend hits [list flop $flop $inversions]
            }
        }
        if {![dict exists $by_input $current]} {
            continue
        }
        foreach cell [dict get $by_input $current] {
            lassign [dict get $instances $cell] master pins
            if {![dict exists $pins Y] || [dict exists $seen [dict get $pins Y]]} {
                continue
            }
            set output [dict get $pins Y]
            dict set seen $output 1
            lappend queue [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        }
    }
    return $hits
}

# Walks from scan_in[i] to scan_out[i]: flops in order, inversions, and the
# reason where it stops
proc trace_chain {design indexes index} {
    set instances [dict get $design instances]
    set target    "scan_out\[$index\]"
    set net       "scan_in\[$index\]"
    set order      {}
    set inversions 0
    set visited    {}
    while {1} {
        set hits [chain_loads $design $indexes $net $target]
        if {[llength $hits] == 0} {
            return [list $order $inversions "chain ends at net $net"]
        }
        if {[llength $hits] > 1} {
            return [list $order $inversions "net $net reaches [llength $hits] chain loads"]
        }
        lassign [lindex $hits 0] kind name path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            return [list $order $inversions ""]
        }
        if {[dict exists $visited $name]} {
            return [list $order $inversions "loop at $name"]
        }
        dict set visited $name 1
        set pins [lindex [dict get $instances $name] 1]
        if {![dict exists $pins QN]} {
            return [list $order $inversions "$name has no QN connection"]
        }
        lappend order $name
        incr inversions
        set net [dict get $pins QN]
    }
}

# ============================================================================
# Cell models
# ============================================================================

# RVT cells come from the kit's own Verilog models; the kit has none for the
# other flavours, which are generated from Liberty into the work folder
proc module_names {paths} {
    set names {}
    foreach path $paths {
        set channel [open $path r]
        set text [read $channel]
        close $channel
        foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
            dict set names $name $path
        }
    }
    return $names
}

set kit_models   [lsort [glob -nocomplain $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]]
set liberty      [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_SS_nldm_*.lib*]]
set macro_models [lsort [glob -nocomplain $root_dir/tb/models/*.v]]
if {[llength $kit_models] == 0 || [llength $liberty] == 0 || [llength $macro_models] == 0} {
    give_up "kit models, Liberty files or SRAM models missing"
}

# ============================================================================
# Chains as wired
# ============================================================================

set design  [read_netlist $netlist_path]
set chains  [read_report $report_path]
set indexes [index_design $design]

set scan_ports [dict get $design ports]
if {![dict exists $scan_ports scan_in] || ![dict exists $scan_ports scan_out]} {
    give_up "netlist has no scan_in or scan_out port"
}
lassign [dict get $scan_ports scan_in] -> high low
if {$high - $low + 1 != [llength $chains]} {
    give_up "[expr {$high - $low + 1}] scan inputs, [llength $chains] chains in the report"
}

if {$reference_path ne ""} {
    set reference         [read_netlist $reference_path]
    set reference_indexes [index_design $reference]
}

set traced {}
set rows   {}
foreach chain $chains {
    set index [dict get $chain index]
    lassign [trace_chain $design $indexes $index] order inversions stop
    set length [llength $order]
    dict set traced $index [list $order $inversions $stop]

    set notes {}
    if {$stop ne ""} {
        lappend notes $stop
    }
    if {$length != [dict get $chain length]} {
        lappend notes "traced $length flops, report [dict get $chain length]"
    }
    if {$length > 0 && ([lindex $order 0] ne [dict get $chain first] || [lindex $order end] ne [dict get $chain last])} {
        lappend notes "first or last flop differs from the report"
    }
    if {$reference_path ne ""} {
        lassign [trace_chain $reference $reference_indexes $index] reference_order
        if {$reference_order ne $order} {
            set position 0
            while {[lindex $order $position] eq [lindex $reference_order $position]} {
                incr position
            }
            lappend notes "order differs from the reference at position $position"
        }
    }
    dict set rows $index [list $length $inversions $notes]
}

# ============================================================================
# Testbench
# ============================================================================

# Inversions along a chain: as traced where the trace reached scan_out,
# else one per flop, since every scan flop has only QN
set lengths  {}
set parities {}
set domains  {}
set clocks   [lsort -unique [lmap chain $chains {dict get $chain clock}]]
if {[llength $clocks] > 2} {
    give_up "chains on [llength $clocks] clocks; the bench runs two"
}
foreach chain $chains {
    set index [dict get $chain index]
    lassign [dict get $traced $index] order inversions stop
    set length [dict get $chain length]
    lappend lengths  $length
    lappend parities [expr {$stop eq "" ? $inversions % 2 : $length % 2}]
    lappend domains  [lsearch $clocks [dict get $chain clock]]
}

set longest    0
set longest_of {0 0}
foreach length $lengths domain $domains {
    set longest [expr {max($longest, $length)}]
    lset longest_of $domain [expr {max([lindex $longest_of $domain], $length)}]
}

# Phases: both clocks, then each clock alone, so that a chain that mixes
# domains loses bits
set phases [list [list 1 1 [expr {$longest + $extra_shifts}]] \
                 [list 1 0 [expr {[lindex $longest_of 0] + $extra_shifts}]] \
                 [list 0 1 [expr {[lindex $longest_of 1] + $extra_shifts}]]]
if {[llength $clocks] == 1} {
    set phases [lrange $phases 0 0]
}
set depth 1
foreach phase $phases {
    incr depth [lindex $phase 2]
}

set connections {}
dict for {port entry} [dict get $design ports] {
    lassign $entry direction high
    if {$direction eq "output"} {
        if {$port eq "scan_out"} {
            lappend connections ".scan_out (scan_out)"
        }
        continue
    }
    set clock_index [lsearch $clocks $port]
    if {$clock_index >= 0} {
        lappend connections ".$port (clock\[$clock_index\])"
    } elseif {$port eq "scan_in"} {
        lappend connections ".scan_in (scan_in)"
    } elseif {$port in {scan_en scan_mode} || [string match *_rst_n $port]} {
        lappend connections ".$port (1'b1)"
    } else {
        lappend connections ".$port ('0)"
    }
}
foreach clock $clocks {
    if {![dict exists $design ports $clock]} {
        give_up "clock $clock of the report is no port of the netlist"
    }
}

set chain_count [llength $chains]
set bench [open $work_dir/scan_shift_tb.sv w]
puts $bench "// Generated by scripts/scan_shift_sim.tcl for $netlist_path
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = $chain_count;
    localparam int DEPTH  = $depth;
    localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};
    localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};
    localparam int DOMAIN \[CHAINS\] = '{[join $domains {, }]};

    // Shift clock of 10 ns, gated by phase while it is low
    reg       base_clock = 1'b0;
    reg \[1:0\] running    = 2'b00;
    wire \[1:0\] clock     = {2{base_clock}} & running;
    always #5 base_clock = ~base_clock;

    reg  \[CHAINS-1:0\] scan_in = '0;
    wire \[CHAINS-1:0\] scan_out;

    rdoq u_dut (
        [join $connections ",\n        "]
    );

    int          shifts        \[CHAINS\];
    int          misses        \[CHAINS\];
    int          checked       \[CHAINS\];
    bit          history       \[CHAINS\]\[DEPTH\];
    bit \[31:0\]   pattern_state \[CHAINS\];

    // Unknown until the first bit has passed every flop, then the bit
    // shifted in LENGTH shifts ago
    function automatic logic expected(int chain);
        if (shifts\[chain\] < LENGTH\[chain\])
            return 1'bx;
        return history\[chain\]\[shifts\[chain\] - LENGTH\[chain\]\] ^ PARITY\[chain\];
    endfunction

    // One cycle, from falling edge to falling edge
    task automatic shift_cycle(input bit \[1:0\] run);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic want;
            want = expected(chain);
            checked\[chain\]++;
            if (scan_out\[chain\] !== want) begin
                misses\[chain\]++;
                if (misses\[chain\] <= 3)
                    \$display(\"MISS chain %0d after %0d shifts: scan_out %b, expected %b\", chain, shifts\[chain\], scan_out\[chain\], want);
            end
        end
        running = run;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern_state\[chain\] ^= pattern_state\[chain\] << 13;
            pattern_state\[chain\] ^= pattern_state\[chain\] >> 17;
            pattern_state\[chain\] ^= pattern_state\[chain\] << 5;
            scan_in\[chain\] = pattern_state\[chain\]\[0\];
            if (run\[DOMAIN\[chain\]\]) begin
                history\[chain\]\[shifts\[chain\]\] = scan_in\[chain\];
                shifts\[chain\]++;
            end
        end
        @(negedge base_clock);
    endtask

    initial begin
        int failed;
        for (int chain = 0; chain < CHAINS; chain++)
            pattern_state\[chain\] = 32'h9E37_79B9 + 32'(chain) * 32'h0101_0101;
        @(negedge base_clock);"
foreach phase $phases {
    lassign $phase run_first run_second cycles
    puts $bench "        repeat ($cycles) shift_cycle(2'b$run_second$run_first);"
}
puts $bench "        shift_cycle(2'b00);

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            \$display(\"CHAIN %0d length %0d shifts %0d checked %0d misses %0d\", chain, LENGTH\[chain\], shifts\[chain\], checked\[chain\], misses\[chain\]);
            if (misses\[chain\] != 0)
                failed++;
        end
        \$display(\"SHIFT DONE %0d chains failed\", failed);
        \$finish;
    end

endmodule"
close $bench

# Cell models of the flavours that the kit's Verilog lacks
set kit_modules   [module_names $kit_models]
set macro_modules [module_names $macro_models]
set generated     {}
set physical      {}
cell_models::index_liberty $liberty
dict for {name entry} [dict get $design instances] {
    lassign $entry master pins
    if {[dict exists $kit_modules $master] || [dict exists $macro_modules $master]} {
        continue
    }
    if {![dict exists $cell_models::index $master] && [dict size $pins] == 0} {
        dict set physical $master 1
    } else {
        dict set generated $master 1
    }
}
if {[catch {write_cell_models $work_dir/cell_models.v [dict keys $generated] $liberty} message]} {
    give_up "cell models: $message"
}
set channel [open $work_dir/cell_models.v a]
foreach master [dict keys $physical] {
    puts $channel "module $master;\nendmodule\n"
}
close $channel

set channel [open $work_dir/files.f w]
foreach path [concat $kit_models $macro_models [list $work_dir/cell_models.v]] {
    puts $channel "-v $path"
}
puts $channel [file normalize $netlist_path]
puts $channel $work_dir/scan_shift_tb.sv
close $channel

# ============================================================================
# Simulation
# ============================================================================

set log   $work_dir/scan_shift.log
set start [clock milliseconds]
set status [catch {exec [file join $root_dir tools simulate.sh] scan_shift_tb $work_dir/files.f > $log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set simulated {}
set done 0
set channel [open $log r]
while {[gets $channel line] >= 0} {
    if {[regexp {^CHAIN (\d+) length (\d+) shifts (\d+) checked (\d+) misses (\d+)$} $line -> index length shifts checked misses]} {
        dict set simulated $index [list $shifts $misses]
    } elseif {[regexp {^SHIFT DONE} $line]} {
        set done 1
    } elseif {[regexp {^MISS } $line]} {
        puts $line
    }
}
close $channel
if {!$done || [dict size $simulated] != $chain_count} {
    exec tail -20 $log >@ stdout
    give_up "the simulation did not finish (exit status $status), see $log"
}

# ============================================================================
# Results
# ============================================================================

puts [format "%-6s %-9s %7s %7s %-8s %7s %7s  %s" chain clock report traced inverted shifts misses notes]
set failed 0
foreach chain $chains {
    set index [dict get $chain index]
    lassign [dict get $rows $index] length inversions notes
    lassign [dict get $simulated $index] shifts misses
    if {$misses != 0 || [llength $notes]} {
        incr failed
    }
    puts [format "%-6d %-9s %7d %7d %-8s %7d %7d  %s" $index [dict get $chain clock] [dict get $chain length] \
              $length [expr {$inversions % 2 ? "odd" : "even"}] $shifts $misses [join $notes {; }]]
}

set flops 0
foreach length $lengths {
    incr flops $length
}
puts "FIGURE scan_chains $chain_count"
puts "FIGURE scan_flops $flops"
puts "FIGURE simulation_seconds $seconds"
if {$status} {
    give_up "the simulator exited with an error, see $log"
}
if {$failed} {
    puts "SCAN-SIM FAIL: $failed of $chain_count chains wrong, see $log"
    exit 1
}
puts "SCAN-SIM PASS: $chain_count chains, $flops flops, shifted through in both clocks and each alone"
exit 0
