name,figure,value
rouen_che,bench_warmup_cycles,22003
rouen_che,cell_area_um2,900111
rouen_che,core_area_um2,3.16534e+06
rouen_che,die_area_um2,3.24457e+06
rouen_che,excepted_endpoints,7381
rouen_che,exceptions,14
rouen_che,hold_slack_ns,0.096186
rouen_che,max_delays_ns,48.138
rouen_che,period_ns,8.138
rouen_che,power_mw,20.6722
rouen_che,setup_slack_ns,0.491684
rouen_che,synth_cells,38396
rouen_che,timed_endpoints,45207
rouen_che,wire_length_um,2.41553e+06
rouen_che_mbist,bench_mbist_cycles,35862
rouen_che_mbist,bench_mbist_end_ns,294180
rouen_che_mbist,bench_mbist_start_ns,2561
rouen_che_mbist,bench_warmup_cycles,22003
rouen_che_mbist,cell_area_um2,1.02023e+06
rouen_che_mbist,core_area_um2,3.16534e+06
rouen_che_mbist,die_area_um2,3.24457e+06
rouen_che_mbist,excepted_endpoints,9511
rouen_che_mbist,exceptions,14
rouen_che_mbist,hold_slack_ns,0.054638
rouen_che_mbist,max_delays_ns,48.138
rouen_che_mbist,period_ns,8.138
rouen_che_mbist,power_mw,97.2783
rouen_che_mbist,setup_slack_ns,0.159067
rouen_che_mbist,synth_cells,43209
rouen_che_mbist,timed_endpoints,52722
rouen_che_mbist,wire_length_um,3.76513e+06
rouen_che_mbist_gating,bench_mbist_cycles,35862
rouen_che_mbist_gating,bench_mbist_end_ns,294180
rouen_che_mbist_gating,bench_mbist_start_ns,2561
rouen_che_mbist_gating,bench_warmup_cycles,22003
rouen_che_mbist_gating,cell_area_um2,1.0205e+06
rouen_che_mbist_gating,core_area_um2,3.16534e+06
rouen_che_mbist_gating,die_area_um2,3.24457e+06
rouen_che_mbist_gating,excepted_endpoints,9515
rouen_che_mbist_gating,exceptions,14
rouen_che_mbist_gating,hold_slack_ns,0.060722
rouen_che_mbist_gating,max_delays_ns,48.138
rouen_che_mbist_gating,period_ns,8.138
rouen_che_mbist_gating,power_mw,97.3109
rouen_che_mbist_gating,setup_slack_ns,0.153624
rouen_che_mbist_gating,synth_cells,43188
rouen_che_mbist_gating,timed_endpoints,52743
rouen_che_mbist_gating,wire_length_um,3.76797e+06
rouen_che_overdue_set,bench_mbist_cycles,35862
rouen_che_overdue_set,bench_mbist_end_ns,294180
rouen_che_overdue_set,bench_mbist_start_ns,2561
rouen_che_overdue_set,bench_warmup_cycles,22003
rouen_che_overdue_set,cell_area_um2,1.04527e+06
rouen_che_overdue_set,core_area_um2,3.16534e+06
rouen_che_overdue_set,die_area_um2,3.24457e+06
rouen_che_overdue_set,excepted_endpoints,7421
rouen_che_overdue_set,exceptions,14
rouen_che_overdue_set,hold_slack_ns,0.060383
rouen_che_overdue_set,max_delays_ns,48.138
rouen_che_overdue_set,period_ns,8.138
rouen_che_overdue_set,power_mw,97.6335
rouen_che_overdue_set,setup_slack_ns,0.305111
rouen_che_overdue_set,synth_cells,43392
rouen_che_overdue_set,timed_endpoints,52785
rouen_che_overdue_set,wire_length_um,3.80585e+06
rouen_che_spares,bench_mbist_cycles,35862
rouen_che_spares,bench_mbist_end_ns,294180
rouen_che_spares,bench_mbist_start_ns,2561
rouen_che_spares,bench_warmup_cycles,22003
rouen_che_spares,cell_area_um2,1.04354e+06
rouen_che_spares,core_area_um2,3.16534e+06
rouen_che_spares,die_area_um2,3.24457e+06
rouen_che_spares,excepted_endpoints,9515
rouen_che_spares,exceptions,14
rouen_che_spares,hold_slack_ns,0.060562
rouen_che_spares,max_delays_ns,48.138
rouen_che_spares,period_ns,8.138
rouen_che_spares,power_mw,97.5793
rouen_che_spares,setup_slack_ns,0.30602
rouen_che_spares,synth_cells,43311
rouen_che_spares,timed_endpoints,52743
rouen_che_spares,wire_length_um,3.79603e+06
rouen_che_tc_new,bench_mbist_cycles,35862
rouen_che_tc_new,bench_mbist_end_ns,294180
rouen_che_tc_new,bench_mbist_start_ns,2561
rouen_che_tc_new,bench_warmup_cycles,22003
rouen_che_tc_new,cell_area_um2,1.04354e+06
rouen_che_tc_new,core_area_um2,3.16534e+06
rouen_che_tc_new,die_area_um2,3.24457e+06
rouen_che_tc_new,excepted_endpoints,9521
rouen_che_tc_new,exceptions,14
rouen_che_tc_new,hold_slack_ns,0.060562
rouen_che_tc_new,max_delays_ns,48.138
rouen_che_tc_new,period_ns,8.138
rouen_che_tc_new,power_mw,97.5901
rouen_che_tc_new,setup_slack_ns,0.30602
rouen_che_tc_new,synth_cells,43345
rouen_che_tc_new,timed_endpoints,52750
rouen_che_tc_new,wire_length_um,3.79868e+06
