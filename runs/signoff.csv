name,figure,value
dargaville_me,bench_tile_cycles,275
dargaville_me,cell_area_um2,10514.5
dargaville_me,core_area_um2,26817.9
dargaville_me,die_area_um2,28291
dargaville_me,excepted_endpoints,92
dargaville_me,exceptions,9
dargaville_me,hold_slack_ns,0.005043
dargaville_me,logic_power_mw,22.1995
dargaville_me,max_delays_ns,0.941
dargaville_me,period_ns,0.941
dargaville_me,power_mw,70.2591
dargaville_me,setup_slack_ns,0.029511
dargaville_me,synth_cells,56267
dargaville_me,throughput_gpxs,0.989276
dargaville_me,timed_endpoints,66381
dargaville_me,wire_length_um,547528
