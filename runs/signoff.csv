name,figure,value
dunker_rm,bench_accepted_per_cycle,1
dunker_rm,bench_cycles,20643
dunker_rm,bench_latency_max_cycles,7
dunker_rm,bench_load_accepted_per_cycle,0.495
dunker_rm,bench_load_matched_per_cycle,0.4953
dunker_rm,bench_matched_per_cycle,1
dunker_rm,bench_mbist_cycles,4498
dunker_rm,bench_run_end_ns,22934.9
dunker_rm,bench_run_start_ns,0
dunker_rm,bench_steady_end_ns,22511.6
dunker_rm,bench_steady_start_ns,291.637
dunker_rm,cell_area_um2,7155.62
dunker_rm,core_area_um2,20557.8
dunker_rm,die_area_um2,21219.1
dunker_rm,excepted_endpoints,1550
dunker_rm,exceptions,16
dunker_rm,hold_slack_ns,0.012499
dunker_rm,max_delays_ns,11.111
dunker_rm,period_ns,1.111
dunker_rm,power_mw,176.411
dunker_rm,setup_slack_ns,0.172266
dunker_rm,synth_cells,35574
dunker_rm,timed_endpoints,64012
dunker_rm,wire_length_um,355296
dunker_rm_1g,bench_accepted_per_cycle,1
dunker_rm_1g,bench_cycles,20662
dunker_rm_1g,bench_latency_max_cycles,7
dunker_rm_1g,bench_load_accepted_per_cycle,0.495
dunker_rm_1g,bench_load_matched_per_cycle,0.4953
dunker_rm_1g,bench_matched_per_cycle,1
dunker_rm_1g,bench_mbist_cycles,4498
dunker_rm_1g,bench_run_end_ns,20662.5
dunker_rm_1g,bench_run_start_ns,0
dunker_rm_1g,bench_steady_end_ns,20269.5
dunker_rm_1g,bench_steady_start_ns,269.5
dunker_rm_1g,cell_area_um2,7155.62
dunker_rm_1g,core_area_um2,20557.8
dunker_rm_1g,die_area_um2,21219.1
dunker_rm_1g,excepted_endpoints,1550
dunker_rm_1g,exceptions,16
dunker_rm_1g,hold_slack_ns,0.012499
dunker_rm_1g,max_delays_ns,11
dunker_rm_1g,period_ns,1
dunker_rm_1g,power_mw,195.736
dunker_rm_1g,setup_slack_ns,0.061266
dunker_rm_1g,synth_cells,35574
dunker_rm_1g,timed_endpoints,64012
dunker_rm_1g,wire_length_um,355296
dunker_rm_1g_half,bench_accepted_per_cycle,1
dunker_rm_1g_half,bench_cycles,20662
dunker_rm_1g_half,bench_latency_max_cycles,7
dunker_rm_1g_half,bench_load_accepted_per_cycle,0.495
dunker_rm_1g_half,bench_load_matched_per_cycle,0.4953
dunker_rm_1g_half,bench_matched_per_cycle,1
dunker_rm_1g_half,bench_mbist_cycles,4498
dunker_rm_1g_half,bench_run_end_ns,20662.5
dunker_rm_1g_half,bench_run_start_ns,0
dunker_rm_1g_half,bench_steady_end_ns,20269.5
dunker_rm_1g_half,bench_steady_start_ns,269.5
dunker_rm_1g_half,cell_area_um2,7155.62
dunker_rm_1g_half,core_area_um2,20557.8
dunker_rm_1g_half,die_area_um2,21219.1
dunker_rm_1g_half,excepted_endpoints,1550
dunker_rm_1g_half,exceptions,16
dunker_rm_1g_half,hold_slack_ns,0.012499
dunker_rm_1g_half,max_delays_ns,11
dunker_rm_1g_half,period_ns,1
dunker_rm_1g_half,power_mw,107.399
dunker_rm_1g_half,setup_slack_ns,0.061266
dunker_rm_1g_half,synth_cells,35574
dunker_rm_1g_half,timed_endpoints,64012
dunker_rm_1g_half,wire_length_um,355296
dunker_rm_1g_idle,bench_accepted_per_cycle,1
dunker_rm_1g_idle,bench_cycles,20662
dunker_rm_1g_idle,bench_latency_max_cycles,7
dunker_rm_1g_idle,bench_load_accepted_per_cycle,0.495
dunker_rm_1g_idle,bench_load_matched_per_cycle,0.4953
dunker_rm_1g_idle,bench_matched_per_cycle,1
dunker_rm_1g_idle,bench_mbist_cycles,4498
dunker_rm_1g_idle,bench_run_end_ns,20662.5
dunker_rm_1g_idle,bench_run_start_ns,0
dunker_rm_1g_idle,bench_steady_end_ns,20269.5
dunker_rm_1g_idle,bench_steady_start_ns,269.5
dunker_rm_1g_idle,cell_area_um2,7155.62
dunker_rm_1g_idle,core_area_um2,20557.8
dunker_rm_1g_idle,die_area_um2,21219.1
dunker_rm_1g_idle,excepted_endpoints,1550
dunker_rm_1g_idle,exceptions,16
dunker_rm_1g_idle,hold_slack_ns,0.012499
dunker_rm_1g_idle,max_delays_ns,11
dunker_rm_1g_idle,period_ns,1
dunker_rm_1g_idle,power_mw,16.3633
dunker_rm_1g_idle,setup_slack_ns,0.061266
dunker_rm_1g_idle,synth_cells,35574
dunker_rm_1g_idle,timed_endpoints,64012
dunker_rm_1g_idle,wire_length_um,355296
dunker_rm_eco,bench_accepted_per_cycle,1
dunker_rm_eco,bench_cycles,20643
dunker_rm_eco,bench_latency_max_cycles,7
dunker_rm_eco,bench_matched_per_cycle,1
dunker_rm_eco,bench_mbist_cycles,4498
dunker_rm_eco,cell_area_um2,7096.51
dunker_rm_eco,core_area_um2,20557.8
dunker_rm_eco,die_area_um2,21219.1
dunker_rm_eco,excepted_endpoints,1514
dunker_rm_eco,exceptions,16
dunker_rm_eco,hold_slack_ns,0.008125
dunker_rm_eco,max_delays_ns,11.111
dunker_rm_eco,period_ns,1.111
dunker_rm_eco,power_mw,180.114
dunker_rm_eco,setup_slack_ns,0.101497
dunker_rm_eco,synth_cells,35354
dunker_rm_eco,timed_endpoints,63721
dunker_rm_eco,wire_length_um,343223
dunker_rm_square,bench_accepted_per_cycle,1
dunker_rm_square,bench_cycles,20643
dunker_rm_square,bench_latency_max_cycles,7
dunker_rm_square,bench_load_accepted_per_cycle,0.495
dunker_rm_square,bench_load_matched_per_cycle,0.4953
dunker_rm_square,bench_matched_per_cycle,1
dunker_rm_square,bench_mbist_cycles,4498
dunker_rm_square,bench_run_end_ns,22934.9
dunker_rm_square,bench_run_start_ns,0
dunker_rm_square,bench_steady_end_ns,22511.6
dunker_rm_square,bench_steady_start_ns,291.637
dunker_rm_square,cell_area_um2,7075.94
dunker_rm_square,core_area_um2,20562.7
dunker_rm_square,die_area_um2,21186.8
dunker_rm_square,excepted_endpoints,1550
dunker_rm_square,exceptions,16
dunker_rm_square,hold_slack_ns,0.01226
dunker_rm_square,max_delays_ns,11.111
dunker_rm_square,period_ns,1.111
dunker_rm_square,power_mw,176.129
dunker_rm_square,setup_slack_ns,0.224031
dunker_rm_square,synth_cells,35574
dunker_rm_square,timed_endpoints,63940
dunker_rm_square,wire_length_um,332137
dunker_rm_square_1g,bench_accepted_per_cycle,1
dunker_rm_square_1g,bench_cycles,20662
dunker_rm_square_1g,bench_latency_max_cycles,7
dunker_rm_square_1g,bench_load_accepted_per_cycle,0.495
dunker_rm_square_1g,bench_load_matched_per_cycle,0.4953
dunker_rm_square_1g,bench_matched_per_cycle,1
dunker_rm_square_1g,bench_mbist_cycles,4498
dunker_rm_square_1g,bench_run_end_ns,20662.5
dunker_rm_square_1g,bench_run_start_ns,0
dunker_rm_square_1g,bench_steady_end_ns,20269.5
dunker_rm_square_1g,bench_steady_start_ns,269.5
dunker_rm_square_1g,cell_area_um2,7075.94
dunker_rm_square_1g,core_area_um2,20562.7
dunker_rm_square_1g,die_area_um2,21186.8
dunker_rm_square_1g,excepted_endpoints,1550
dunker_rm_square_1g,exceptions,16
dunker_rm_square_1g,hold_slack_ns,0.01226
dunker_rm_square_1g,max_delays_ns,11
dunker_rm_square_1g,period_ns,1
dunker_rm_square_1g,power_mw,195.422
dunker_rm_square_1g,setup_slack_ns,0.113031
dunker_rm_square_1g,synth_cells,35574
dunker_rm_square_1g,timed_endpoints,63940
dunker_rm_square_1g,wire_length_um,332137
dunker_rm_square_1g_half,bench_accepted_per_cycle,1
dunker_rm_square_1g_half,bench_cycles,20662
dunker_rm_square_1g_half,bench_latency_max_cycles,7
dunker_rm_square_1g_half,bench_load_accepted_per_cycle,0.495
dunker_rm_square_1g_half,bench_load_matched_per_cycle,0.4953
dunker_rm_square_1g_half,bench_matched_per_cycle,1
dunker_rm_square_1g_half,bench_mbist_cycles,4498
dunker_rm_square_1g_half,bench_run_end_ns,20662.5
dunker_rm_square_1g_half,bench_run_start_ns,0
dunker_rm_square_1g_half,bench_steady_end_ns,20269.5
dunker_rm_square_1g_half,bench_steady_start_ns,269.5
dunker_rm_square_1g_half,cell_area_um2,7075.94
dunker_rm_square_1g_half,core_area_um2,20562.7
dunker_rm_square_1g_half,die_area_um2,21186.8
dunker_rm_square_1g_half,excepted_endpoints,1550
dunker_rm_square_1g_half,exceptions,16
dunker_rm_square_1g_half,hold_slack_ns,0.01226
dunker_rm_square_1g_half,max_delays_ns,11
dunker_rm_square_1g_half,period_ns,1
dunker_rm_square_1g_half,power_mw,107.265
dunker_rm_square_1g_half,setup_slack_ns,0.113031
dunker_rm_square_1g_half,synth_cells,35574
dunker_rm_square_1g_half,timed_endpoints,63940
dunker_rm_square_1g_half,wire_length_um,332137
dunker_rm_square_1g_idle,bench_accepted_per_cycle,1
dunker_rm_square_1g_idle,bench_cycles,20662
dunker_rm_square_1g_idle,bench_latency_max_cycles,7
dunker_rm_square_1g_idle,bench_load_accepted_per_cycle,0.495
dunker_rm_square_1g_idle,bench_load_matched_per_cycle,0.4953
dunker_rm_square_1g_idle,bench_matched_per_cycle,1
dunker_rm_square_1g_idle,bench_mbist_cycles,4498
dunker_rm_square_1g_idle,bench_run_end_ns,20662.5
dunker_rm_square_1g_idle,bench_run_start_ns,0
dunker_rm_square_1g_idle,bench_steady_end_ns,20269.5
dunker_rm_square_1g_idle,bench_steady_start_ns,269.5
dunker_rm_square_1g_idle,cell_area_um2,7075.94
dunker_rm_square_1g_idle,core_area_um2,20562.7
dunker_rm_square_1g_idle,die_area_um2,21186.8
dunker_rm_square_1g_idle,excepted_endpoints,1550
dunker_rm_square_1g_idle,exceptions,16
dunker_rm_square_1g_idle,hold_slack_ns,0.01226
dunker_rm_square_1g_idle,max_delays_ns,11
dunker_rm_square_1g_idle,period_ns,1
dunker_rm_square_1g_idle,power_mw,16.4408
dunker_rm_square_1g_idle,setup_slack_ns,0.113031
dunker_rm_square_1g_idle,synth_cells,35574
dunker_rm_square_1g_idle,timed_endpoints,63940
dunker_rm_square_1g_idle,wire_length_um,332137
