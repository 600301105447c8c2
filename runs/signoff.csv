name,figure,value
dargaville_me,bench_tile_cycles,275
dargaville_me,cell_area_um2,10487.2
dargaville_me,core_area_um2,26817.9
dargaville_me,die_area_um2,28291
dargaville_me,excepted_endpoints,92
dargaville_me,exceptions,10
dargaville_me,hold_slack_ns,0.002687
dargaville_me,max_delays_ns,0.941
dargaville_me,period_ns,0.941
dargaville_me,power_mw,76.6988
dargaville_me,setup_slack_ns,0.008164
dargaville_me,synth_cells,56877
dargaville_me,throughput_gpxs,0.989276
dargaville_me,timed_endpoints,52770
dargaville_me,wire_length_um,838329
