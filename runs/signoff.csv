name,figure,value
splitter,bench_event_interval,70.26
splitter,bench_latency,44
splitter,bench_spread_interval,96
splitter,cell_area_um2,1.60485e+06
splitter,core_area_um2,5.45044e+06
splitter,die_area_um2,5.49854e+06
splitter,excepted_endpoints,8
splitter,exceptions,6
splitter,hold_slack_ns,0.13795
splitter,max_delays_ns,8.7
splitter,period_ns,8.7
splitter,power_mw,19.3367
splitter,setup_slack_ns,0.165645
splitter,synth_cells,87723
splitter,timed_endpoints,41658
splitter,wire_length_um,9.27495e+06
splitter_12bank,bench_event_interval,52.29
splitter_12bank,bench_latency,44
splitter_12bank,bench_spread_interval,86
splitter_12bank,cell_area_um2,2.24814e+06
splitter_12bank,core_area_um2,7.32345e+06
splitter_12bank,die_area_um2,7.37517e+06
splitter_12bank,excepted_endpoints,8
splitter_12bank,exceptions,6
splitter_12bank,hold_slack_ns,0.113966
splitter_12bank,max_delays_ns,8.7
splitter_12bank,period_ns,8.7
splitter_12bank,power_mw,21.9155
splitter_12bank,setup_slack_ns,0.056324
splitter_12bank,synth_cells,130568
splitter_12bank,timed_endpoints,58074
splitter_12bank,wire_length_um,1.29934e+07
splitter_reva1,bench_event_interval,70.26
splitter_reva1,bench_full_scale_clear_cycles,4
splitter_reva1,bench_full_scale_read_cycles,-3
splitter_reva1,bench_latency,44
splitter_reva1,bench_spread_interval,96
splitter_reva1,cell_area_um2,1.60485e+06
splitter_reva1,core_area_um2,5.45044e+06
splitter_reva1,die_area_um2,5.49854e+06
splitter_reva1,excepted_endpoints,8
splitter_reva1,exceptions,6
splitter_reva1,hold_slack_ns,0.13795
splitter_reva1,max_delays_ns,8.7
splitter_reva1,period_ns,8.7
splitter_reva1,power_mw,19.3417
splitter_reva1,setup_slack_ns,0.157551
splitter_reva1,synth_cells,88508
splitter_reva1,timed_endpoints,41862
splitter_reva1,wire_length_um,9.2864e+06
splitter_revb,bench_event_interval,70.26
splitter_revb,bench_latency,44
splitter_revb,bench_spread_interval,96
splitter_revb,cell_area_um2,1.60488e+06
splitter_revb,cells_changed,322
splitter_revb,core_area_um2,5.45044e+06
splitter_revb,die_area_um2,5.49854e+06
splitter_revb,excepted_endpoints,8
splitter_revb,exceptions,6
splitter_revb,hold_slack_ns,0.131177
splitter_revb,max_delays_ns,8.7
splitter_revb,period_ns,8.7
splitter_revb,power_mw,19.3393
splitter_revb,setup_slack_ns,0.09365
splitter_revb,synth_cells,87723
splitter_revb,timed_endpoints,41858
splitter_revb,wire_length_um,9.28896e+06
splitter_revb1,bench_event_interval,70.26
splitter_revb1,bench_full_scale_clear_cycles,4
splitter_revb1,bench_full_scale_read_cycles,-3
splitter_revb1,bench_latency,44
splitter_revb1,bench_spread_interval,96
splitter_revb1,cell_area_um2,1.60488e+06
splitter_revb1,core_area_um2,5.45044e+06
splitter_revb1,die_area_um2,5.49854e+06
splitter_revb1,excepted_endpoints,8
splitter_revb1,exceptions,6
splitter_revb1,hold_slack_ns,0.13795
splitter_revb1,max_delays_ns,8.7
splitter_revb1,period_ns,8.7
splitter_revb1,power_mw,19.3439
splitter_revb1,setup_slack_ns,0.085557
splitter_revb1,synth_cells,88508
splitter_revb1,timed_endpoints,41862
splitter_revb1,wire_length_um,9.30069e+06
