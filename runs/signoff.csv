name,figure,value
cerise_rdoq-base,bench_cycles,17013
cerise_rdoq-base,bench_latency84_drain_cycles,15
cerise_rdoq-base,bench_latency84_full_to_read_cycles,4
cerise_rdoq-base,bench_latency84_latency_cycles,49
cerise_rdoq-base,bench_reset_clk_cl_ready_cycles,7
cerise_rdoq-base,bench_reset_clk_first_unit_cycles,11
cerise_rdoq-base,bench_reset_hclk_extended_cycles,3
cerise_rdoq-base,bench_saturation_compare_spread,93186
cerise_rdoq-base,bench_slow_coder_hold_cycles,10136
cerise_rdoq-base,bench_tables_wait_offset_A,6
cerise_rdoq-base,bench_tables_wait_offset_D,6
cerise_rdoq-base,bench_tables_wait_offset_H,6
cerise_rdoq-base,bench_tables_wait_offset_V,6
cerise_rdoq-base,bench_units_per_kcycle,1000
cerise_rdoq-base,bench_workload_drain_cycles,15
cerise_rdoq-base,bench_workload_end_ns,17585
cerise_rdoq-base,bench_workload_full_to_read_cycles,4
cerise_rdoq-base,bench_workload_latency_cycles,43
cerise_rdoq-base,bench_workload_start_ns,352
cerise_rdoq-base,cell_area_um2,9916.57
cerise_rdoq-base,core_area_um2,24644.6
cerise_rdoq-base,die_area_um2,26126.4
cerise_rdoq-base,excepted_endpoints,378
cerise_rdoq-base,exceptions,15
cerise_rdoq-base,hold_slack_ns,0.005391
cerise_rdoq-base,max_delays_ns,1.122
cerise_rdoq-base,period_ns,1.122
cerise_rdoq-base,power_mw,61.5017
cerise_rdoq-base,setup_slack_ns,0.016541
cerise_rdoq-base,synth_cells,60467
cerise_rdoq-base,timed_endpoints,41907
cerise_rdoq-base,wire_length_um,284221
cerise_rdoq-final,bench_config_weighted_beats,9232
cerise_rdoq-final,bench_cycles,17013
cerise_rdoq-final,bench_latency84_drain_cycles,16
cerise_rdoq-final,bench_latency84_full_to_read_cycles,4
cerise_rdoq-final,bench_latency84_latency_cycles,50
cerise_rdoq-final,bench_reset_clk_cl_ready_cycles,7
cerise_rdoq-final,bench_reset_clk_first_unit_cycles,11
cerise_rdoq-final,bench_reset_hclk_extended_cycles,3
cerise_rdoq-final,bench_saturation_compare_spread,93186
cerise_rdoq-final,bench_slow_coder_hold_cycles,6114
cerise_rdoq-final,bench_tables_wait_offset_A,7
cerise_rdoq-final,bench_tables_wait_offset_D,8
cerise_rdoq-final,bench_tables_wait_offset_H,7
cerise_rdoq-final,bench_tables_wait_offset_V,7
cerise_rdoq-final,bench_units_per_kcycle,1000
cerise_rdoq-final,bench_vectors_weighted_beats,6832
cerise_rdoq-final,bench_workload_drain_cycles,16
cerise_rdoq-final,bench_workload_end_ns,17585
cerise_rdoq-final,bench_workload_full_to_read_cycles,4
cerise_rdoq-final,bench_workload_latency_cycles,44
cerise_rdoq-final,bench_workload_start_ns,352
cerise_rdoq-final,cell_area_um2,10201
cerise_rdoq-final,core_area_um2,24644.6
cerise_rdoq-final,die_area_um2,26126.4
cerise_rdoq-final,excepted_endpoints,382
cerise_rdoq-final,exceptions,15
cerise_rdoq-final,hold_slack_ns,0.001242
cerise_rdoq-final,max_delays_ns,1.122
cerise_rdoq-final,period_ns,1.122
cerise_rdoq-final,power_mw,60.1724
cerise_rdoq-final,setup_slack_ns,0.018857
cerise_rdoq-final,synth_cells,64454
cerise_rdoq-final,timed_endpoints,43549
cerise_rdoq-final,wire_length_um,298206
