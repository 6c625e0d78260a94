name,figure,value
ibp,bench_cycles,550
ibp,bench_rate_pct,100
ibp,cell_area_um2,8837.29
ibp,cell_power_mw,14.9471
ibp,core_area_um2,26048.2
ibp,die_area_um2,26764.4
ibp,excepted_endpoints,2587
ibp,exceptions,9
ibp,hold_slack_ns,0.010612
ibp,max_delays_ns,11.25
ibp,period_ns,1.25
ibp,power_mw,37.6033
ibp,setup_slack_ns,0.049915
ibp,synth_cells,64996
ibp,timed_endpoints,39749
ibp,wire_length_um,527977
