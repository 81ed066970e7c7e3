name,figure,value
wsched,bench_alarm_to_stop_cycles,0
wsched,bench_branch_lane_gops,24.177
wsched,bench_cycles,9408
wsched,bench_lane_gops,27.211
wsched,bench_select_to_issue_cycles,6
wsched,bench_window_end_ns,3778.2
wsched,bench_window_start_ns,250.2
wsched,cell_area_um2,9661.99
wsched,core_area_um2,27337.5
wsched,die_area_um2,29115.1
wsched,excepted_endpoints,395
wsched,exceptions,21
wsched,hold_slack_ns,0.009814
wsched,max_delays_ns,11.176
wsched,period_ns,1.176
wsched,power_mw,165.886
wsched,setup_slack_ns,0.038462
wsched,synth_cells,59016
wsched,timed_endpoints,49573
wsched,wire_length_um,687884
wsched_compact,bench_alarm_to_stop_cycles,0
wsched_compact,bench_branch_lane_gops,24.177
wsched_compact,bench_cycles,9514
wsched_compact,bench_lane_gops,27.211
wsched_compact,bench_select_to_issue_cycles,6
wsched_compact,bench_window_end_ns,3778.2
wsched_compact,bench_window_start_ns,250.2
wsched_compact,cell_area_um2,10042.3
wsched_compact,core_area_um2,23746
wsched_compact,die_area_um2,25404.6
wsched_compact,excepted_endpoints,399
wsched_compact,exceptions,21
wsched_compact,hold_slack_ns,0.011497
wsched_compact,max_delays_ns,11.176
wsched_compact,period_ns,1.176
wsched_compact,power_mw,77.8856
wsched_compact,setup_slack_ns,0.048684
wsched_compact,synth_cells,56640
wsched_compact,timed_endpoints,54515
wsched_compact,wire_length_um,649891
wsched_eco1,bench_alarm_to_stop_cycles,0
wsched_eco1,bench_branch_lane_gops,24.177
wsched_eco1,bench_cycles,9514
wsched_eco1,bench_lane_gops,27.211
wsched_eco1,bench_select_to_issue_cycles,6
wsched_eco1,bench_window_end_ns,3778.2
wsched_eco1,bench_window_start_ns,250.2
wsched_eco1,cell_area_um2,9665.02
wsched_eco1,core_area_um2,27337.5
wsched_eco1,die_area_um2,29115.1
wsched_eco1,excepted_endpoints,395
wsched_eco1,exceptions,21
wsched_eco1,hold_slack_ns,0.009814
wsched_eco1,max_delays_ns,11.176
wsched_eco1,period_ns,1.176
wsched_eco1,power_mw,165.844
wsched_eco1,setup_slack_ns,0.038462
wsched_eco1,synth_cells,59190
wsched_eco1,timed_endpoints,49585
wsched_eco1,wire_length_um,688175
wsched_eco2,bench_alarm_to_stop_cycles,0
wsched_eco2,bench_branch_lane_gops,24.177
wsched_eco2,bench_cycles,9514
wsched_eco2,bench_lane_gops,27.211
wsched_eco2,bench_select_to_issue_cycles,6
wsched_eco2,bench_window_end_ns,3778.2
wsched_eco2,bench_window_start_ns,250.2
wsched_eco2,cell_area_um2,9783.06
wsched_eco2,core_area_um2,27337.5
wsched_eco2,die_area_um2,29115.1
wsched_eco2,excepted_endpoints,399
wsched_eco2,exceptions,21
wsched_eco2,hold_slack_ns,0.009813
wsched_eco2,max_delays_ns,11.176
wsched_eco2,period_ns,1.176
wsched_eco2,power_mw,165.851
wsched_eco2,setup_slack_ns,0.038459
wsched_eco2,synth_cells,59562
wsched_eco2,timed_endpoints,49605
wsched_eco2,wire_length_um,689102
wsched_fast,bench_alarm_to_stop_cycles,0
wsched_fast,bench_branch_lane_gops,27.027
wsched_fast,bench_cycles,9566
wsched_fast,bench_lane_gops,30.418
wsched_fast,bench_select_to_issue_cycles,6
wsched_fast,bench_window_end_ns,3382
wsched_fast,bench_window_start_ns,226
wsched_fast,cell_area_um2,9813.13
wsched_fast,core_area_um2,27337.5
wsched_fast,die_area_um2,29115.1
wsched_fast,excepted_endpoints,399
wsched_fast,exceptions,21
wsched_fast,hold_slack_ns,0.012459
wsched_fast,max_delays_ns,11.052
wsched_fast,period_ns,1.052
wsched_fast,power_mw,185.34
wsched_fast,setup_slack_ns,0.055983
wsched_fast,synth_cells,59592
wsched_fast,timed_endpoints,49605
wsched_fast,wire_length_um,678824
wsched_lp,bench_alarm_to_stop_cycles,0
wsched_lp,bench_branch_lane_gops,24.177
wsched_lp,bench_cycles,9514
wsched_lp,bench_lane_gops,27.211
wsched_lp,bench_select_to_issue_cycles,6
wsched_lp,bench_window_end_ns,3778.2
wsched_lp,bench_window_start_ns,250.2
wsched_lp,cell_area_um2,10020.7
wsched_lp,core_area_um2,27337.5
wsched_lp,die_area_um2,29115.1
wsched_lp,excepted_endpoints,399
wsched_lp,exceptions,21
wsched_lp,hold_slack_ns,0.00778
wsched_lp,max_delays_ns,11.176
wsched_lp,period_ns,1.176
wsched_lp,power_mw,78.0353
wsched_lp,setup_slack_ns,0.05573
wsched_lp,synth_cells,56640
wsched_lp,timed_endpoints,54515
wsched_lp,wire_length_um,668432
wsched_spares,bench_alarm_to_stop_cycles,0
wsched_spares,bench_branch_lane_gops,24.177
wsched_spares,bench_cycles,9514
wsched_spares,bench_lane_gops,27.211
wsched_spares,bench_select_to_issue_cycles,6
wsched_spares,bench_window_end_ns,3778.2
wsched_spares,bench_window_start_ns,250.2
wsched_spares,cell_area_um2,9783.06
wsched_spares,core_area_um2,27337.5
wsched_spares,die_area_um2,29115.1
wsched_spares,excepted_endpoints,395
wsched_spares,exceptions,21
wsched_spares,hold_slack_ns,0.009814
wsched_spares,max_delays_ns,11.176
wsched_spares,period_ns,1.176
wsched_spares,power_mw,165.845
wsched_spares,setup_slack_ns,0.03846
wsched_spares,synth_cells,59190
wsched_spares,timed_endpoints,49585
wsched_spares,wire_length_um,688811
