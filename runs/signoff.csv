name,figure,value
neap_tsi,bench_row_latency_max,1088
neap_tsi,bench_row_latency_spread,0
neap_tsi,bench_row_words_min,1008
neap_tsi,cell_area_um2,644847
neap_tsi,core_area_um2,2.92512e+06
neap_tsi,die_area_um2,6.26416e+06
neap_tsi,excepted_endpoints,2584
neap_tsi,exceptions,14
neap_tsi,hold_slack_ns,0.048812
neap_tsi,max_delays_ns,10
neap_tsi,period_ns,10
neap_tsi,power_mw,102.662
neap_tsi,setup_slack_ns,0
neap_tsi,synth_cells,15117
neap_tsi,timed_endpoints,27336
neap_tsi,wire_length_um,2.95328e+06
neap_tsi_eco,bench_row_latency_max,1088
neap_tsi_eco,bench_row_latency_spread,0
neap_tsi_eco,bench_row_words_min,1008
neap_tsi_eco,cell_area_um2,646701
neap_tsi_eco,core_area_um2,2.92512e+06
neap_tsi_eco,die_area_um2,6.26416e+06
neap_tsi_eco,eco_instance_change_pct,0.299721
neap_tsi_eco,excepted_endpoints,2584
neap_tsi_eco,exceptions,14
neap_tsi_eco,hold_slack_ns,0.048975
neap_tsi_eco,max_delays_ns,10
neap_tsi_eco,period_ns,10
neap_tsi_eco,power_mw,102.852
neap_tsi_eco,setup_slack_ns,0
neap_tsi_eco,synth_cells,15207
neap_tsi_eco,timed_endpoints,27400
neap_tsi_eco,wire_length_um,2.96733e+06
