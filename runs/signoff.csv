name,figure,value
bf_part,bench_beam_msps,200.74
bf_part,bench_pixel_ppc,0.9016
bf_part,cell_area_um2,7205.13
bf_part,core_area_um2,19461.2
bf_part,die_area_um2,20006.1
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.007489
bf_part,period_ns,0.888889
bf_part,power_mw,26.6241
bf_part,setup_slack_ns,0.011561
bf_part,synth_cells,44345
bf_part,timed_endpoints,35320
bf_part,wire_length_um,267537
hylia_bf,bench_beam_msps,200.74
hylia_bf,bench_pixel_ppc,0.9016
hylia_bf,cell_area_um2,8857.96
hylia_bf,core_area_um2,77925.8
hylia_bf,die_area_um2,162979
hylia_bf,excepted_endpoints,312
hylia_bf,exceptions,10
hylia_bf,hold_slack_ns,0.00643
hylia_bf,max_delays_ns,0.888889
hylia_bf,period_ns,0.888889
hylia_bf,power_mw,230.811
hylia_bf,setup_slack_ns,0.027195
hylia_bf,synth_cells,42259
hylia_bf,timed_endpoints,48558
hylia_bf,wire_length_um,630578
