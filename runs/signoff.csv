name,figure,value
zerotree_decoder,bench_cycles,31376
zerotree_decoder,bench_decision_rate_pct,93.7
zerotree_decoder,cell_area_um2,1.26877e+06
zerotree_decoder,core_area_um2,6.02648e+06
zerotree_decoder,die_area_um2,6.30621e+06
zerotree_decoder,excepted_endpoints,8
zerotree_decoder,exceptions,7
zerotree_decoder,hold_slack_ns,0.083034
zerotree_decoder,max_delays_ns,9.6
zerotree_decoder,period_ns,9.615
zerotree_decoder,power_mw,231.085
zerotree_decoder,setup_slack_ns,0.068962
zerotree_decoder,synth_cells,83578
zerotree_decoder,timed_endpoints,102135
zerotree_decoder,wire_length_um,6.62089e+06
