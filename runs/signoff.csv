name,figure,value
bf_part,bench_beam_msps,200.74
bf_part,bench_pixel_ppc,0.9016
bf_part,cell_area_um2,7107.56
bf_part,core_area_um2,19387.4
bf_part,die_area_um2,19931.4
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.007077
bf_part,period_ns,0.888889
bf_part,power_mw,27.4082
bf_part,setup_slack_ns,0.011893
bf_part,synth_cells,44324
bf_part,timed_endpoints,34168
bf_part,wire_length_um,263462
hylia_bf,bench_beam_msps,200.74
hylia_bf,bench_pixel_ppc,0.9016
hylia_bf,cell_area_um2,8528.31
hylia_bf,core_area_um2,77925.8
hylia_bf,die_area_um2,162673
hylia_bf,excepted_endpoints,312
hylia_bf,exceptions,10
hylia_bf,hold_slack_ns,0.007492
hylia_bf,max_delays_ns,0.888889
hylia_bf,period_ns,0.888889
hylia_bf,power_mw,232.921
hylia_bf,setup_slack_ns,0.021381
hylia_bf,synth_cells,39307
hylia_bf,timed_endpoints,45914
hylia_bf,wire_length_um,651174
