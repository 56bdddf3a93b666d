name,figure,value
rdoq,bench_latency_32x32_cycles,921
rdoq,bench_workload_cycles,33133
rdoq,bench_workload_positions,33117
rdoq,cell_area_um2,8752.68
rdoq,core_area_um2,45456.6
rdoq,die_area_um2,46612.2
rdoq,excepted_endpoints,754
rdoq,exceptions,26
rdoq,hold_slack_ns,0.003897
rdoq,max_delays_ns,1.25
rdoq,period_ns,1.25
rdoq,power_mw,123.339
rdoq,setup_slack_ns,0.086491
rdoq,synth_cells,50589
rdoq,timed_endpoints,27992
rdoq,wire_length_um,615758
rdoq,workload_cycles_per_position,1.00048
rdoq_eco,bench_latency_32x32_cycles,921
rdoq_eco,bench_workload_cycles,33133
rdoq_eco,bench_workload_positions,33117
rdoq_eco,cell_area_um2,8797.15
rdoq_eco,cells_changed,44
rdoq_eco,core_area_um2,45456.6
rdoq_eco,die_area_um2,46612.2
rdoq_eco,excepted_endpoints,754
rdoq_eco,exceptions,26
rdoq_eco,hold_slack_ns,0.012645
rdoq_eco,max_delays_ns,1.25
rdoq_eco,period_ns,1.25
rdoq_eco,power_mw,123.681
rdoq_eco,setup_slack_ns,0.072984
rdoq_eco,synth_cells,50589
rdoq_eco,timed_endpoints,27992
rdoq_eco,wire_length_um,616352
rdoq_eco,workload_cycles_per_position,1.00048
rdoq_s8,bench_latency_32x32_cycles,921
rdoq_s8,bench_workload_cycles,33133
rdoq_s8,bench_workload_positions,33117
rdoq_s8,cell_area_um2,12297
rdoq_s8,core_area_um2,55444.7
rdoq_s8,die_area_um2,56721
rdoq_s8,excepted_endpoints,754
rdoq_s8,exceptions,26
rdoq_s8,hold_slack_ns,0.01269
rdoq_s8,max_delays_ns,1.25
rdoq_s8,period_ns,1.25
rdoq_s8,power_mw,152.507
rdoq_s8,setup_slack_ns,0.02959
rdoq_s8,synth_cells,72797
rdoq_s8,timed_endpoints,31734
rdoq_s8,wire_length_um,920687
rdoq_s8,workload_cycles_per_position,1.00048
