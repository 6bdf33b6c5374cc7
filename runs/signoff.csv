name,figure,value
tpg_tile,bench_frame_cycles,4
tpg_tile,bench_idle_end_ns,20718
tpg_tile,bench_idle_start_ns,4720
tpg_tile,bench_latency_cycles,21
tpg_tile,bench_partial_end_ns,79152
tpg_tile,bench_partial_start_ns,63154
tpg_tile,bench_workload_end_ns,90351
tpg_tile,bench_workload_start_ns,63687
tpg_tile,cell_area_um2,480602
tpg_tile,core_area_um2,677453
tpg_tile,die_area_um2,692284
tpg_tile,excepted_endpoints,24
tpg_tile,exceptions,6
tpg_tile,hold_slack_ns,0.051381
tpg_tile,max_delays_ns,6.666
tpg_tile,period_ns,6.666
tpg_tile,power_mw,11.4051
tpg_tile,setup_slack_ns,0.40316
tpg_tile,synth_cells,20521
tpg_tile,timed_endpoints,27788
tpg_tile,wire_length_um,1.3498e+06
