name,figure,value
natal_cnr,bench_latency_cycles,12
natal_cnr,bench_pixels_per_kcycle,1000
natal_cnr,cell_area_um2,10646.3
natal_cnr,core_area_um2,44080.3
natal_cnr,die_area_um2,45963.1
natal_cnr,excepted_endpoints,118
natal_cnr,exceptions,12
natal_cnr,hold_slack_ns,0.010955
natal_cnr,max_delays_ns,20.909
natal_cnr,period_ns,0.909
natal_cnr,power_mw,115.347
natal_cnr,setup_slack_ns,0.017904
natal_cnr,synth_cells,52811
natal_cnr,timed_endpoints,46443
natal_cnr,wire_length_um,548615
