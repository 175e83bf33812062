name,figure,value
neap_tsi,bench_row_latency_max,1088
neap_tsi,bench_row_latency_spread,0
neap_tsi,bench_row_words_min,1008
neap_tsi,cell_area_um2,647068
neap_tsi,core_area_um2,2.92512e+06
neap_tsi,die_area_um2,6.26416e+06
neap_tsi,excepted_endpoints,2696
neap_tsi,exceptions,14
neap_tsi,hold_slack_ns,0.031168
neap_tsi,max_delays_ns,10
neap_tsi,period_ns,10
neap_tsi,power_mw,103.08
neap_tsi,setup_slack_ns,0
neap_tsi,synth_cells,15223
neap_tsi,timed_endpoints,27560
neap_tsi,wire_length_um,2.96774e+06
neap_tsi_eco,bench_row_latency_max,1088
neap_tsi_eco,bench_row_latency_spread,0
neap_tsi_eco,bench_row_words_min,1008
neap_tsi_eco,cell_area_um2,648831
neap_tsi_eco,core_area_um2,2.92512e+06
neap_tsi_eco,die_area_um2,6.26416e+06
neap_tsi_eco,eco_instance_change_pct,0.276507
neap_tsi_eco,excepted_endpoints,2696
neap_tsi_eco,exceptions,14
neap_tsi_eco,hold_slack_ns,0.030781
neap_tsi_eco,max_delays_ns,10
neap_tsi_eco,period_ns,10
neap_tsi_eco,power_mw,103.266
neap_tsi_eco,setup_slack_ns,0
neap_tsi_eco,synth_cells,15216
neap_tsi_eco,timed_endpoints,27624
neap_tsi_eco,wire_length_um,2.98411e+06
neap_tsi_meco,bench_row_latency_max,1088
neap_tsi_meco,bench_row_latency_spread,0
neap_tsi_meco,bench_row_words_min,1008
neap_tsi_meco,cell_area_um2,647068
neap_tsi_meco,core_area_um2,2.92512e+06
neap_tsi_meco,die_area_um2,6.26416e+06
neap_tsi_meco,excepted_endpoints,2696
neap_tsi_meco,exceptions,14
neap_tsi_meco,hold_slack_ns,0.031212
neap_tsi_meco,max_delays_ns,10
neap_tsi_meco,meco_cell_change,0
neap_tsi_meco,period_ns,10
neap_tsi_meco,power_mw,103.08
neap_tsi_meco,setup_slack_ns,0
neap_tsi_meco,synth_cells,15191
neap_tsi_meco,timed_endpoints,27560
neap_tsi_meco,wire_length_um,2.96831e+06
