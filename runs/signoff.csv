name,figure,value
cup_top,bench_latency_clocks,19
cup_top,bench_line_clocks,960
cup_top,bench_pairs_per_kclk,1000
cup_top,cell_area_um2,544687
cup_top,core_area_um2,4.9735e+06
cup_top,die_area_um2,5.06959e+06
cup_top,excepted_endpoints,538
cup_top,exceptions,21
cup_top,hold_slack_ns,0.067816
cup_top,max_delays_ns,17.3952
cup_top,period_ns,9.8765
cup_top,power_mw,77.6606
cup_top,setup_slack_ns,0.179764
cup_top,synth_cells,25122
cup_top,timed_endpoints,20073
cup_top,wire_length_um,2.56533e+06
cup_top_eco,bench_latency_clocks,19
cup_top_eco,bench_line_clocks,960
cup_top_eco,bench_pairs_per_kclk,1000
cup_top_eco,cell_area_um2,552042
cup_top_eco,cells_changed_pct,12.3427
cup_top_eco,core_area_um2,4.9735e+06
cup_top_eco,die_area_um2,5.06959e+06
cup_top_eco,excepted_endpoints,538
cup_top_eco,exceptions,21
cup_top_eco,hold_slack_ns,0.075169
cup_top_eco,max_delays_ns,17.3952
cup_top_eco,period_ns,9.8765
cup_top_eco,power_mw,79.0764
cup_top_eco,setup_slack_ns,0.012793
cup_top_eco,synth_cells,25122
cup_top_eco,timed_endpoints,20073
cup_top_eco,wire_length_um,2.57733e+06
cup_top_fix,bench_latency_clocks,19
cup_top_fix,bench_line_clocks,960
cup_top_fix,bench_pairs_per_kclk,1000
cup_top_fix,cell_area_um2,552042
cup_top_fix,core_area_um2,4.9735e+06
cup_top_fix,die_area_um2,5.06959e+06
cup_top_fix,excepted_endpoints,546
cup_top_fix,exceptions,23
cup_top_fix,hold_slack_ns,0.076075
cup_top_fix,max_delays_ns,17.3952
cup_top_fix,period_ns,9.8765
cup_top_fix,power_mw,79.1317
cup_top_fix,setup_slack_ns,0.01814
cup_top_fix,synth_cells,25083
cup_top_fix,timed_endpoints,20093
cup_top_fix,wire_length_um,2.6113e+06
cup_top_s,bench_latency_clocks,19
cup_top_s,bench_line_clocks,960
cup_top_s,bench_pairs_per_kclk,1000
cup_top_s,cell_area_um2,543331
cup_top_s,core_area_um2,3.71705e+06
cup_top_s,die_area_um2,3.80018e+06
cup_top_s,excepted_endpoints,546
cup_top_s,exceptions,23
cup_top_s,hold_slack_ns,0.052677
cup_top_s,max_delays_ns,17.3952
cup_top_s,period_ns,9.8765
cup_top_s,power_mw,76.8768
cup_top_s,setup_slack_ns,0.046898
cup_top_s,synth_cells,25083
cup_top_s,timed_endpoints,20109
cup_top_s,wire_length_um,2.45156e+06
