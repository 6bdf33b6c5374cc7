name,figure,value
tpg_tile,bench_cycles,2992
tpg_tile,cell_area_um2,502803
tpg_tile,core_area_um2,677548
tpg_tile,die_area_um2,692647
tpg_tile,excepted_endpoints,24
tpg_tile,exceptions,5
tpg_tile,hold_slack_ns,0.092909
tpg_tile,max_delays_ns,6.666
tpg_tile,period_ns,6.666
tpg_tile,power_mw,14.9744
tpg_tile,setup_slack_ns,0.460876
tpg_tile,synth_cells,20505
tpg_tile,timed_endpoints,32591
tpg_tile,wire_length_um,1.48373e+06
tpg_tile_eco_trial,bench_cycles,2992
tpg_tile_eco_trial,cell_area_um2,501379
tpg_tile_eco_trial,core_area_um2,677548
tpg_tile_eco_trial,die_area_um2,692647
tpg_tile_eco_trial,excepted_endpoints,24
tpg_tile_eco_trial,exceptions,6
tpg_tile_eco_trial,hold_slack_ns,0.115314
tpg_tile_eco_trial,max_delays_ns,6.666
tpg_tile_eco_trial,period_ns,6.666
tpg_tile_eco_trial,power_mw,14.9576
tpg_tile_eco_trial,setup_slack_ns,0.550735
tpg_tile_eco_trial,synth_cells,20505
tpg_tile_eco_trial,timed_endpoints,27930
tpg_tile_eco_trial,wire_length_um,1.47092e+06
tpg_top,bench_bist_cycles,5658
tpg_top,bench_frame_cycles,4
tpg_top,bench_idle_end_ns,20738
tpg_top,bench_idle_start_ns,4740
tpg_top,bench_latency_cycles,21
tpg_top,bench_lead255_latency_cycles,22
tpg_top,bench_lead256_latency_cycles,23
tpg_top,bench_partial_end_ns,79172
tpg_top,bench_partial_start_ns,63174
tpg_top,bench_workload_end_ns,90371
tpg_top,bench_workload_start_ns,63707
tpg_top,cell_area_um2,851482
tpg_top,core_area_um2,5.59e+06
tpg_top,die_area_um2,5.69509e+06
tpg_top,excepted_endpoints,50929
tpg_top,exceptions,33
tpg_top,hold_slack_ns,0.096301
tpg_top,max_delays_ns,46.666
tpg_top,period_ns,6.666
tpg_top,power_mw,92.7736
tpg_top,setup_slack_ns,0.417818
tpg_top,synth_cells,34762
tpg_top,timed_endpoints,66109
tpg_top,wire_length_um,4.54992e+06
tpg_top_eco_trial,bench_bist_cycles,5658
tpg_top_eco_trial,bench_frame_cycles,4
tpg_top_eco_trial,bench_idle_end_ns,20738
tpg_top_eco_trial,bench_idle_start_ns,4740
tpg_top_eco_trial,bench_latency_cycles,21
tpg_top_eco_trial,bench_lead255_latency_cycles,22
tpg_top_eco_trial,bench_lead256_latency_cycles,23
tpg_top_eco_trial,bench_partial_end_ns,79172
tpg_top_eco_trial,bench_partial_start_ns,63174
tpg_top_eco_trial,bench_workload_end_ns,90371
tpg_top_eco_trial,bench_workload_start_ns,63707
tpg_top_eco_trial,cell_area_um2,863772
tpg_top_eco_trial,core_area_um2,5.59e+06
tpg_top_eco_trial,die_area_um2,5.69509e+06
tpg_top_eco_trial,excepted_endpoints,31370
tpg_top_eco_trial,exceptions,32
tpg_top_eco_trial,hold_slack_ns,0.109118
tpg_top_eco_trial,max_delays_ns,6.666
tpg_top_eco_trial,period_ns,6.666
tpg_top_eco_trial,power_mw,92.3999
tpg_top_eco_trial,setup_slack_ns,0.215369
tpg_top_eco_trial,synth_cells,34879
tpg_top_eco_trial,timed_endpoints,59591
tpg_top_eco_trial,wire_length_um,4.48092e+06
tpg_top_tile_eco_trial,bench_bist_cycles,5658
tpg_top_tile_eco_trial,bench_frame_cycles,4
tpg_top_tile_eco_trial,bench_idle_end_ns,20738
tpg_top_tile_eco_trial,bench_idle_start_ns,4740
tpg_top_tile_eco_trial,bench_latency_cycles,21
tpg_top_tile_eco_trial,bench_lead255_latency_cycles,22
tpg_top_tile_eco_trial,bench_lead256_latency_cycles,23
tpg_top_tile_eco_trial,bench_partial_end_ns,79172
tpg_top_tile_eco_trial,bench_partial_start_ns,63174
tpg_top_tile_eco_trial,bench_workload_end_ns,90371
tpg_top_tile_eco_trial,bench_workload_start_ns,63707
tpg_top_tile_eco_trial,cell_area_um2,863772
tpg_top_tile_eco_trial,core_area_um2,5.59e+06
tpg_top_tile_eco_trial,die_area_um2,5.69509e+06
tpg_top_tile_eco_trial,excepted_endpoints,31370
tpg_top_tile_eco_trial,exceptions,32
tpg_top_tile_eco_trial,hold_slack_ns,0.109118
tpg_top_tile_eco_trial,max_delays_ns,6.666
tpg_top_tile_eco_trial,period_ns,6.666
tpg_top_tile_eco_trial,power_mw,92.392
tpg_top_tile_eco_trial,setup_slack_ns,0.215692
tpg_top_tile_eco_trial,synth_cells,34879
tpg_top_tile_eco_trial,timed_endpoints,59588
tpg_top_tile_eco_trial,wire_length_um,4.4808e+06
