name,figure,value
tpg_tile,bench_frame_cycles,4
tpg_tile,bench_idle_end_ns,20738
tpg_tile,bench_idle_start_ns,4740
tpg_tile,bench_latency_cycles,21
tpg_tile,bench_partial_end_ns,79172
tpg_tile,bench_partial_start_ns,63174
tpg_tile,bench_workload_end_ns,90371
tpg_tile,bench_workload_start_ns,63707
tpg_tile,cell_area_um2,480602
tpg_tile,core_area_um2,677453
tpg_tile,die_area_um2,692284
tpg_tile,excepted_endpoints,24
tpg_tile,exceptions,6
tpg_tile,hold_slack_ns,0.051381
tpg_tile,max_delays_ns,6.666
tpg_tile,period_ns,6.666
tpg_tile,power_mw,11.403
tpg_tile,setup_slack_ns,0.40316
tpg_tile,synth_cells,20521
tpg_tile,timed_endpoints,27788
tpg_tile,wire_length_um,1.3498e+06
tpg_top,bench_frame_cycles,4
tpg_top,bench_idle_end_ns,20738
tpg_top,bench_idle_start_ns,4740
tpg_top,bench_latency_cycles,21
tpg_top,bench_partial_end_ns,79172
tpg_top,bench_partial_start_ns,63174
tpg_top,bench_workload_end_ns,90371
tpg_top,bench_workload_start_ns,63707
tpg_top,cell_area_um2,643012
tpg_top,core_area_um2,5.60054e+06
tpg_top,die_area_um2,5.70483e+06
tpg_top,excepted_endpoints,10298
tpg_top,exceptions,20
tpg_top,hold_slack_ns,0.110117
tpg_top,max_delays_ns,6.666
tpg_top,period_ns,6.666
tpg_top,power_mw,74.2321
tpg_top,setup_slack_ns,0.225563
tpg_top,synth_cells,29254
tpg_top,timed_endpoints,31445
tpg_top,wire_length_um,3.24169e+06
