name,figure,value
ibp,bench_cycles,550
ibp,bench_rate_pct,100
ibp,cell_area_um2,8828.15
ibp,cell_power_mw,14.9361
ibp,core_area_um2,26048.2
ibp,die_area_um2,26764.4
ibp,excepted_endpoints,2587
ibp,exceptions,9
ibp,hold_slack_ns,0.010819
ibp,max_delays_ns,11.25
ibp,period_ns,1.25
ibp,power_mw,37.5924
ibp,setup_slack_ns,0.047448
ibp,synth_cells,64996
ibp,timed_endpoints,39749
ibp,wire_length_um,527754
