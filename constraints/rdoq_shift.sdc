# ----------------------------------------------------------------------------
# rdoq_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF (the cell libraries' units)

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports at the shift period
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name fab_clk  -period 10000 -waveform {0 5000} [get_ports fab_clk]

set_clock_uncertainty -setup 75 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# Ideal clocks until the flow sets ::clock_tree_built after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: resets bypass their synchronizers, scan flops take SI and
# clock gates are held open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x256}]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

# Every port gets 4000 ps of the shift period, against the clock of its
# interface. The flow stitches the fab_clk chain last.
set core_scan_in  [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format "scan_in\[%d\]" $chain }]
set core_scan_out [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format "scan_out\[%d\]" $chain }]

# Coefficient and level ports, core reset and core chains, core_clk
set core_inputs  [get_ports [concat coef_* lvl_* core_rst_n $core_scan_in] -filter "direction == input"]
set core_outputs [get_ports [concat coef_* lvl_* $core_scan_out] -filter "direction == output"]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 4000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs

# AHB-Lite slave, fabric reset and fabric chain, fab_clk
set fab_inputs  [get_ports {ahb_* fab_rst_n scan_in[15]} -filter "direction == input"]
set fab_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]

set outside [at_mean_arrival fab_clk]
set_input_delay  {*}$outside -max 4000 $fab_inputs
set_input_delay  {*}$outside -min 0    $fab_inputs
set_output_delay {*}$outside -max 4000 $fab_outputs
set_output_delay {*}$outside -min 0    $fab_outputs

# ============================================================================
# Resets
# ============================================================================

# The tester holds the resets through the shift, and scan_mode routes them
# past the synchronizers, so they are timed by their port delays. Removal at
# the catch flops is not checked: their release reaches no register in this
# mode.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_reset.catch* u_core_up.catch*}]
set_false_path -hold -from [get_ports fab_rst_n]  -to [get_cells u_fab_reset.catch*]

# ============================================================================
# Crossings between core_clk and fab_clk
# ============================================================================

# The bounds start at the registers of the other clock. Here the bypassed
# core reset reaches fabric registers from its port, whose input delay is on
# core_clk, and that path is held to its port budget instead.

# Two-flop synchronizers into the core (HOLD, table request). They stay off
# the chains and keep their functional input in this mode; the first stage
# may go metastable, so only the wire and gate delay to it is bounded.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_cells {u_access.u_hold_sync.stage1* u_access.u_request_sync.stage1*}]
set_false_path -hold                     -from [all_registers -clock fab_clk] -to [get_cells {u_access.u_hold_sync.stage1* u_access.u_request_sync.stage1*}]

# Two-flop synchronizers into the fabric (IDLE, table acknowledge)
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_cells {u_ahb.u_idle_sync.stage1* u_ahb.u_acknowledge_sync.stage1*}]
set_false_path -hold                     -from [all_registers -clock core_clk] -to [get_cells {u_ahb.u_idle_sync.stage1* u_ahb.u_acknowledge_sync.stage1*}]

# Configuration and table access words into the core. The core loads them
# two to three core cycles after the fab_clk edge on which HOLD falls or the
# request rises. None of them changes after that edge until the acknowledge,
# a fabric reset and an abort included: the access registers have no reset,
# and the reset clears the configuration on the edge on which it clears HOLD.
# They are thus sampled at least two core cycles after their last change. The
# bound keeps their skew within a cycle.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_cells {u_access.cfg_* u_access.access_*}]
set_false_path -hold                     -from [all_registers -clock fab_clk] -to [get_cells {u_access.cfg_* u_access.access_*}]

# Table read word and fallback count into the fabric. The core holds the read
# word from before its acknowledge until the next request, and the count
# while held idle, when the fabric samples it.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_cells {u_ahb.transfer_data* u_ahb.fallback_copy*}]
set_false_path -hold                     -from [all_registers -clock core_clk] -to [get_cells {u_ahb.transfer_data* u_ahb.fallback_copy*}]
