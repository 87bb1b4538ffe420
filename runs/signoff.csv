name,figure,value
kelso_vfu,accumulate_interval_vs_plan,32
kelso_vfu,bench_axi_output_changes_checked,463
kelso_vfu,bench_axi_reset_waiting_operations,8
kelso_vfu,bench_chained_accumulate_dispatch_interval,32
kelso_vfu,bench_chained_accumulate_latency,18
kelso_vfu,bench_chained_dispatch_interval_fmt0,16
kelso_vfu,bench_chained_dispatch_interval_fmt1,16
kelso_vfu,bench_chained_longer_consumer_latency,11
kelso_vfu,bench_chained_operand_latency,8
kelso_vfu,bench_chained_routed_b_latency,13
kelso_vfu,bench_checks,15729
kelso_vfu,bench_cycles,1414
kelso_vfu,bench_idle_end_ns,2429.15
kelso_vfu,bench_idle_start_ns,77.146
kelso_vfu,bench_load_beat_latency_max_buffered,0
kelso_vfu,bench_load_beat_latency_max_in_order,3
kelso_vfu,bench_madd_pipes_per_lane,1
kelso_vfu,bench_madds_per_cycle,4
kelso_vfu,bench_routed_b_madds_per_cycle,3.88
kelso_vfu,bench_scalar_end_ns,1529.51
kelso_vfu,bench_scalar_start_ns,388.786
kelso_vfu,bench_workload_dispatch_interval,16
kelso_vfu,bench_workload_end_ns,1338.99
kelso_vfu,bench_workload_start_ns,369.97
kelso_vfu,cell_area_um2,3662.42
kelso_vfu,core_area_um2,51539.7
kelso_vfu,die_area_um2,52206.9
kelso_vfu,excepted_endpoints,0
kelso_vfu,exceptions,6
kelso_vfu,hold_slack_ns,0.003992
kelso_vfu,madd_rate_vs_plan,1
kelso_vfu,outline_aspect,1.82748
kelso_vfu,period_ns,1.176
kelso_vfu,power_mw,68.1445
kelso_vfu,setup_slack_ns,0.000787
kelso_vfu,synth_cells,19856
kelso_vfu,timed_endpoints,22871
kelso_vfu,wire_length_um,295175
vfu_lane,bench_axi_output_changes_checked,463
vfu_lane,bench_axi_reset_waiting_operations,8
vfu_lane,bench_chained_accumulate_dispatch_interval,32
vfu_lane,bench_chained_accumulate_latency,18
vfu_lane,bench_chained_dispatch_interval_fmt0,16
vfu_lane,bench_chained_dispatch_interval_fmt1,16
vfu_lane,bench_chained_longer_consumer_latency,11
vfu_lane,bench_chained_operand_latency,8
vfu_lane,bench_chained_routed_b_latency,13
vfu_lane,bench_checks,15729
vfu_lane,bench_cycles,1414
vfu_lane,bench_idle_end_ns,2429.15
vfu_lane,bench_idle_start_ns,77.146
vfu_lane,bench_load_beat_latency_max_buffered,0
vfu_lane,bench_load_beat_latency_max_in_order,3
vfu_lane,bench_madd_pipes_per_lane,1
vfu_lane,bench_madds_per_cycle,4
vfu_lane,bench_routed_b_madds_per_cycle,3.88
vfu_lane,bench_scalar_end_ns,1529.51
vfu_lane,bench_scalar_start_ns,388.786
vfu_lane,bench_workload_dispatch_interval,16
vfu_lane,bench_workload_end_ns,1338.99
vfu_lane,bench_workload_start_ns,369.97
vfu_lane,cell_area_um2,3429.96
vfu_lane,core_area_um2,7678.41
vfu_lane,die_area_um2,7762.98
vfu_lane,excepted_endpoints,0
vfu_lane,exceptions,6
vfu_lane,hold_slack_ns,0.001616
vfu_lane,period_ns,1.176
vfu_lane,power_mw,14.5185
vfu_lane,setup_slack_ns,0.019213
vfu_lane,synth_cells,24589
vfu_lane,timed_endpoints,18657
vfu_lane,wire_length_um,173072
