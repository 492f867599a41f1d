name,figure,value
daisy_dmas,bench_busy_end_ns,1.78137e+06
daisy_dmas,bench_busy_start_ns,900730
daisy_dmas,bench_cycles,267465
daisy_dmas,bench_idle_end_ns,12265
daisy_dmas,bench_idle_start_ns,2265
daisy_dmas,bench_single_pass_tile_cycles,1024
daisy_dmas,bench_tile_cycles,88064
daisy_dmas,cell_area_um2,582098
daisy_dmas,core_area_um2,4.06338e+06
daisy_dmas,die_area_um2,4.27172e+06
daisy_dmas,excepted_endpoints,1346
daisy_dmas,exceptions,12
daisy_dmas,hold_slack_ns,0.060378
daisy_dmas,max_delays_ns,10
daisy_dmas,period_ns,10
daisy_dmas,power_mw,63.3553
daisy_dmas,setup_slack_ns,1.29129
daisy_dmas,synth_cells,18945
daisy_dmas,timed_endpoints,23391
daisy_dmas,wire_length_um,1.80632e+06
daisy_dmas_eco,bench_busy_end_ns,1.78137e+06
daisy_dmas_eco,bench_busy_start_ns,900730
daisy_dmas_eco,bench_cycles,267465
daisy_dmas_eco,bench_idle_end_ns,12265
daisy_dmas_eco,bench_idle_start_ns,2265
daisy_dmas_eco,bench_single_pass_tile_cycles,1024
daisy_dmas_eco,bench_tile_cycles,88064
daisy_dmas_eco,cell_area_um2,582098
daisy_dmas_eco,core_area_um2,4.06338e+06
daisy_dmas_eco,die_area_um2,4.27172e+06
daisy_dmas_eco,excepted_endpoints,1350
daisy_dmas_eco,exceptions,12
daisy_dmas_eco,hold_slack_ns,0.060133
daisy_dmas_eco,max_delays_ns,10
daisy_dmas_eco,period_ns,10
daisy_dmas_eco,power_mw,63.3653
daisy_dmas_eco,setup_slack_ns,1.29127
daisy_dmas_eco,synth_cells,18897
daisy_dmas_eco,timed_endpoints,23403
daisy_dmas_eco,wire_length_um,1.80789e+06
