name,figure,value
bf_part,bench_beam_msps,200.74
bf_part,bench_pixel_ppc,0.9016
bf_part,cell_area_um2,7713.93
bf_part,core_area_um2,20331.8
bf_part,die_area_um2,20888.8
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.010207
bf_part,period_ns,0.888889
bf_part,power_mw,28.0502
bf_part,setup_slack_ns,0.078124
bf_part,synth_cells,43482
bf_part,timed_endpoints,34168
bf_part,wire_length_um,274404
hylia_bf,bench_beam_msps,200.74
hylia_bf,bench_pixel_ppc,0.9016
hylia_bf,cell_area_um2,9440.71
hylia_bf,core_area_um2,79849.9
hylia_bf,die_area_um2,168521
hylia_bf,excepted_endpoints,312
hylia_bf,exceptions,10
hylia_bf,hold_slack_ns,0.004279
hylia_bf,max_delays_ns,0.888889
hylia_bf,period_ns,0.888889
hylia_bf,power_mw,236.28
hylia_bf,setup_slack_ns,0.003955
hylia_bf,synth_cells,39436
hylia_bf,timed_endpoints,45914
hylia_bf,wire_length_um,691752
