name,figure,value
dargaville_me,bench_tile_cycles,274
dargaville_me,cell_area_um2,10494.5
dargaville_me,core_area_um2,26817.9
dargaville_me,die_area_um2,28291
dargaville_me,excepted_endpoints,92
dargaville_me,exceptions,9
dargaville_me,hold_slack_ns,0.004828
dargaville_me,logic_power_mw,22.7651
dargaville_me,max_delays_ns,0.941
dargaville_me,period_ns,0.941
dargaville_me,power_mw,70.8124
dargaville_me,setup_slack_ns,0.012573
dargaville_me,synth_cells,56621
dargaville_me,throughput_gpxs,0.992887
dargaville_me,timed_endpoints,66571
dargaville_me,wire_length_um,560172
dargaville_me_eco,bench_tile_cycles,274
dargaville_me_eco,cell_area_um2,10580.2
dargaville_me_eco,core_area_um2,26817.9
dargaville_me_eco,die_area_um2,28291
dargaville_me_eco,excepted_endpoints,92
dargaville_me_eco,exceptions,9
dargaville_me_eco,hold_slack_ns,0.005037
dargaville_me_eco,logic_power_mw,22.2599
dargaville_me_eco,max_delays_ns,0.941
dargaville_me_eco,period_ns,0.941
dargaville_me_eco,power_mw,70.3197
dargaville_me_eco,setup_slack_ns,0.021333
dargaville_me_eco,synth_cells,56777
dargaville_me_eco,throughput_gpxs,0.992887
dargaville_me_eco,timed_endpoints,66503
dargaville_me_eco,unresized_moves,23
dargaville_me_eco,wire_length_um,563795
