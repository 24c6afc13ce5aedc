name,figure,value
zerotree_decoder,bench_cycles,31376
zerotree_decoder,bench_decision_rate_pct,93.7
zerotree_decoder,cell_area_um2,1.27594e+06
zerotree_decoder,core_area_um2,6.02648e+06
zerotree_decoder,die_area_um2,6.30621e+06
zerotree_decoder,excepted_endpoints,8
zerotree_decoder,exceptions,7
zerotree_decoder,hold_slack_ns,0.001448
zerotree_decoder,max_delays_ns,9.6
zerotree_decoder,period_ns,9.615
zerotree_decoder,power_mw,230.34
zerotree_decoder,setup_slack_ns,0.014178
zerotree_decoder,synth_cells,83578
zerotree_decoder,timed_endpoints,102259
zerotree_decoder,wire_length_um,6.69299e+06
zerotree_decoder_eco,bench_cycles,31376
zerotree_decoder_eco,bench_decision_rate_pct,93.7
zerotree_decoder_eco,cell_area_um2,1.28006e+06
zerotree_decoder_eco,core_area_um2,6.02648e+06
zerotree_decoder_eco,die_area_um2,6.30621e+06
zerotree_decoder_eco,eco_changed_cells,0
zerotree_decoder_eco,excepted_endpoints,148
zerotree_decoder_eco,exceptions,11
zerotree_decoder_eco,hold_slack_ns,0.100303
zerotree_decoder_eco,max_delays_ns,9.6
zerotree_decoder_eco,multicycles,3
zerotree_decoder_eco,period_ns,9.615
zerotree_decoder_eco,power_mw,230.46
zerotree_decoder_eco,setup_slack_ns,0.129083
zerotree_decoder_eco,synth_cells,84392
zerotree_decoder_eco,timed_endpoints,102279
zerotree_decoder_eco,wire_length_um,6.76952e+06
zerotree_decoder_metal,bench_cycles,31376
zerotree_decoder_metal,bench_decision_rate_pct,93.7
zerotree_decoder_metal,cell_area_um2,1.27594e+06
zerotree_decoder_metal,core_area_um2,6.02648e+06
zerotree_decoder_metal,die_area_um2,6.30621e+06
zerotree_decoder_metal,excepted_endpoints,8
zerotree_decoder_metal,exceptions,7
zerotree_decoder_metal,hold_slack_ns,0.000851
zerotree_decoder_metal,max_delays_ns,9.6
zerotree_decoder_metal,period_ns,9.615
zerotree_decoder_metal,power_mw,230.341
zerotree_decoder_metal,setup_slack_ns,0.014011
zerotree_decoder_metal,synth_cells,84210
zerotree_decoder_metal,timed_endpoints,102259
zerotree_decoder_metal,wire_length_um,6.6937e+06
