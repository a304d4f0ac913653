name,figure,value
fcg_partition,bench_lane_products_per_cycle,1
fcg_partition,bench_lanes,1
fcg_partition,bench_update_latency_cycles,826
fcg_partition,bench_update_period_cycles,1024
fcg_partition,cell_area_um2,588849
fcg_partition,core_area_um2,1.42596e+06
fcg_partition,die_area_um2,1.43468e+06
fcg_partition,excepted_endpoints,0
fcg_partition,exceptions,4
fcg_partition,hold_slack_ns,0.033092
fcg_partition,period_ns,7.14
fcg_partition,power_mw,31.9174
fcg_partition,setup_slack_ns,0.033925
fcg_partition,synth_cells,32382
fcg_partition,timed_endpoints,16084
fcg_partition,wire_length_um,1.95151e+06
fcg_partition_eco,bench_lane_products_per_cycle,1
fcg_partition_eco,bench_lanes,1
fcg_partition_eco,bench_update_latency_cycles,826
fcg_partition_eco,bench_update_period_cycles,1024
fcg_partition_eco,cell_area_um2,588849
fcg_partition_eco,core_area_um2,1.42596e+06
fcg_partition_eco,die_area_um2,1.43468e+06
fcg_partition_eco,excepted_endpoints,0
fcg_partition_eco,exceptions,4
fcg_partition_eco,hold_slack_ns,0.032887
fcg_partition_eco,period_ns,7.14
fcg_partition_eco,power_mw,32.0301
fcg_partition_eco,setup_slack_ns,0.033851
fcg_partition_eco,synth_cells,32835
fcg_partition_eco,timed_endpoints,16084
fcg_partition_eco,wire_length_um,1.97087e+06
fcg_top,bench_coefficients_per_update,384
fcg_top,bench_lanes,1
fcg_top,bench_last_coefficient_cycles,841
fcg_top,bench_update_period_cycles,1024
fcg_top,cell_area_um2,360721
fcg_top,core_area_um2,6.35331e+06
fcg_top,die_area_um2,6.38086e+06
fcg_top,excepted_endpoints,356
fcg_top,exceptions,14
fcg_top,hold_slack_ns,0.031139
fcg_top,latency_over_period_cycles,-183
fcg_top,max_delays_ns,7.14
fcg_top,period_ns,7.14
fcg_top,power_mw,140.023
fcg_top,setup_slack_ns,0.084768
fcg_top,synth_cells,11376
fcg_top,timed_endpoints,13642
fcg_top,update_period_times_lanes,1024
fcg_top,wire_length_um,1.4211e+06
fcg_top_eco,bench_coefficients_per_update,384
fcg_top_eco,bench_lanes,1
fcg_top_eco,bench_last_coefficient_cycles,841
fcg_top_eco,bench_update_period_cycles,1024
fcg_top_eco,cell_area_um2,360721
fcg_top_eco,core_area_um2,6.35331e+06
fcg_top_eco,die_area_um2,6.38086e+06
fcg_top_eco,excepted_endpoints,356
fcg_top_eco,exceptions,14
fcg_top_eco,hold_slack_ns,0.031139
fcg_top_eco,latency_over_period_cycles,-183
fcg_top_eco,max_delays_ns,7.14
fcg_top_eco,period_ns,7.14
fcg_top_eco,power_mw,140.474
fcg_top_eco,setup_slack_ns,0.084767
fcg_top_eco,synth_cells,11376
fcg_top_eco,timed_endpoints,13642
fcg_top_eco,update_period_times_lanes,1024
fcg_top_eco,wire_length_um,1.4211e+06
