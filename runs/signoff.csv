name,figure,value
triangle_setup,bench_cycles_per_triangle,5
triangle_setup,bench_latency_cycles,56
triangle_setup,bench_multipliers,8
triangle_setup,cell_area_um2,7780.73
triangle_setup,core_area_um2,29167.3
triangle_setup,die_area_um2,29930.2
triangle_setup,die_aspect_ratio,1.59094
triangle_setup,excepted_endpoints,232
triangle_setup,exceptions,7
triangle_setup,hold_slack_ns,0.009885
triangle_setup,max_delays_ns,0.943
triangle_setup,multiplier_slots_per_triangle,40
triangle_setup,period_ns,0.943
triangle_setup,power_mw,49.4815
triangle_setup,setup_slack_ns,0.024073
triangle_setup,synth_cells,42110
triangle_setup,timed_endpoints,54983
triangle_setup,wire_length_um,411533
triangle_setup_1200,bench_cycles_per_triangle,5
triangle_setup_1200,bench_latency_cycles,56
triangle_setup_1200,bench_multipliers,8
triangle_setup_1200,cell_area_um2,8090.09
triangle_setup_1200,core_area_um2,29167.3
triangle_setup_1200,die_area_um2,29930.2
triangle_setup_1200,die_aspect_ratio,1.59094
triangle_setup_1200,excepted_endpoints,232
triangle_setup_1200,exceptions,7
triangle_setup_1200,hold_slack_ns,0.008202
triangle_setup_1200,max_delays_ns,0.833
triangle_setup_1200,multiplier_slots_per_triangle,40
triangle_setup_1200,period_ns,0.833
triangle_setup_1200,power_mw,53.8652
triangle_setup_1200,setup_slack_ns,0.011652
triangle_setup_1200,synth_cells,45111
triangle_setup_1200,timed_endpoints,56467
triangle_setup_1200,wire_length_um,409605
