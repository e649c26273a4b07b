name,figure,value
bf_part,bench_beam_msps,200.74
bf_part,bench_pixel_ppc,0.9016
bf_part,cell_area_um2,7140.5
bf_part,core_area_um2,19387.4
bf_part,die_area_um2,19931.4
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.007351
bf_part,period_ns,0.888889
bf_part,power_mw,27.8906
bf_part,setup_slack_ns,0.010802
bf_part,synth_cells,44324
bf_part,timed_endpoints,34168
bf_part,wire_length_um,270370
hylia_bf,bench_beam_msps,200.74
hylia_bf,bench_pixel_ppc,0.9016
hylia_bf,cell_area_um2,8299.46
hylia_bf,core_area_um2,77925.8
hylia_bf,die_area_um2,162673
hylia_bf,excepted_endpoints,312
hylia_bf,exceptions,10
hylia_bf,hold_slack_ns,0.006546
hylia_bf,max_delays_ns,0.888889
hylia_bf,period_ns,0.888889
hylia_bf,power_mw,234.758
hylia_bf,setup_slack_ns,0.039522
hylia_bf,synth_cells,39343
hylia_bf,timed_endpoints,45914
hylia_bf,wire_length_um,611982
