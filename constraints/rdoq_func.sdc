# ----------------------------------------------------------------------------
# rdoq_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF (the cell libraries' units)

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 -waveform {0 625}  [get_ports core_clk]
create_clock -name fab_clk  -period 2500 -waveform {0 1250} [get_ports fab_clk]

set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# Ideal clocks until the flow sets ::clock_tree_built after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: reset synchronizers in use, scan flops and clock gates on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Interfaces
# ============================================================================

source /opt/signoff/sdc.tcl

# Coefficient port, core_clk
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 560 [get_ports coef_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports coef_* -filter "direction == input"]
set_output_delay {*}$outside -max 560 [get_ports coef_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports coef_* -filter "direction == output"]

# Level port, core_clk
set_input_delay  {*}$outside -max 500 [get_ports lvl_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports lvl_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports lvl_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports lvl_* -filter "direction == output"]

# AHB-Lite slave, fab_clk
set outside [at_mean_arrival fab_clk]
set_input_delay  {*}$outside -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0    [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0    [get_ports ahb_* -filter "direction == output"]

# Scan chains, idle in this mode. They get half a period each way so that
# the chain ends stay timed; rdoq_shift.sdc holds the tester's budget. The
# flow stitches the fab_clk chain last.
set core_scan_in  [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format "scan_in\[%d\]" $chain }]
set core_scan_out [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format "scan_out\[%d\]" $chain }]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 625  [get_ports $core_scan_in]
set_input_delay  {*}$outside -min 0    [get_ports $core_scan_in]
set_output_delay {*}$outside -max 625  [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0    [get_ports $core_scan_out]

set outside [at_mean_arrival fab_clk]
set_input_delay  {*}$outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[15]}]

# ============================================================================
# Resets
# ============================================================================

# The raw resets are asynchronous and reach only the catch flops, which clear
# at once and release through two more flops of their clock. The bound keeps
# the reset tree short; removal is not checked because the release is
# synchronized.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset.catch* u_core_up.catch*}]
set_false_path -hold                     -from [get_ports core_rst_n] -to [get_cells {u_core_reset.catch* u_core_up.catch*}]

# As above, for the fabric reset
set_max_delay 1250 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_cells u_fab_reset.catch*]
set_false_path -hold                     -from [get_ports fab_rst_n] -to [get_cells u_fab_reset.catch*]

# ============================================================================
# Crossings between core_clk and fab_clk
# ============================================================================

# Two-flop synchronizers into the core (HOLD, table request). The first stage
# may go metastable, so only the wire and gate delay to it is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells {u_access.u_hold_sync.stage1* u_access.u_request_sync.stage1*}]
set_false_path -hold                     -from [get_clocks fab_clk] -to [get_cells {u_access.u_hold_sync.stage1* u_access.u_request_sync.stage1*}]

# Two-flop synchronizers into the fabric (IDLE, table acknowledge)
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_ahb.u_idle_sync.stage1* u_ahb.u_acknowledge_sync.stage1*}]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_cells {u_ahb.u_idle_sync.stage1* u_ahb.u_acknowledge_sync.stage1*}]

# Configuration and table access words into the core. The core loads them
# two to three core cycles after the fab_clk edge on which HOLD falls or the
# request rises. None of them changes after that edge until the acknowledge,
# a fabric reset and an abort included: the access registers have no reset,
# and the reset clears the configuration on the edge on which it clears HOLD.
# They are thus sampled at least two core cycles after their last change. The
# bound keeps their skew within a cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells {u_access.cfg_* u_access.access_*}]
set_false_path -hold                     -from [get_clocks fab_clk] -to [get_cells {u_access.cfg_* u_access.access_*}]

# Table read word and fallback count into the fabric. The core holds the read
# word from before its acknowledge until the next request, and the count
# while held idle, when the fabric samples it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_ahb.transfer_data* u_ahb.fallback_copy*}]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_cells {u_ahb.transfer_data* u_ahb.fallback_copy*}]
