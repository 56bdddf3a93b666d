# Dazaifu-RDOQ: the specification's limits for the level rdoq_s8,
# the eight-survivor derivative with 20 SRAMs, built on the updated kit

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of about 50,000 instances at eight survivors

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 1.25            # longest bound on a crossing or an asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Coefficient interface, north edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Level interface, south edge
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memory power for the drop analysis, per instance
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_128x64 = 3.0
fakeram_256x128 = 6.0
fakeram7_256x256 = 9.0

# Throughput: one cycle per scan position, plus two per block
[[goal]]
figure = "workload_cycles_per_position"
value = "bench_workload_cycles / bench_workload_positions"
max = 1.02

# Latency of a 32x32 block, last coefficient in to last level out
[[goal]]
figure = "bench_max_latency_32x32_cycles"
max = 2100

# Outline frozen with the pins: 473.148 x 119.880 um, the 4:1 die at 48%
# of the first synthesis at eight survivors
[[goal]]
figure = "die_area_um2"
max = 56721
