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
