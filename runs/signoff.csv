name,figure,value
ibp,bench_cycles,550
ibp,bench_rate_pct,100
ibp,synth_cells,64996
