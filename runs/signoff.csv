name,figure,value
bermuda_l1d,bench_cycles,11023
bermuda_l1d,bench_fill_rate,0.2487
bermuda_l1d,bench_load_rate,2
bermuda_l1d,bench_store_rate,0.5
bermuda_l1d,cell_area_um2,11438.4
bermuda_l1d,core_area_um2,37485.6
bermuda_l1d,die_area_um2,39258.2
bermuda_l1d,excepted_endpoints,292
bermuda_l1d,exceptions,28
bermuda_l1d,hold_slack_ns,0.014545
bermuda_l1d,max_delays_ns,16.176
bermuda_l1d,period_ns,1.176
bermuda_l1d,power_mw,130.066
bermuda_l1d,setup_slack_ns,0.015373
bermuda_l1d,synth_cells,52447
bermuda_l1d,timed_endpoints,67374
bermuda_l1d,wire_length_um,820998
bermuda_l1d_900,bench_cycles,11023
bermuda_l1d_900,bench_fill_rate,0.2487
bermuda_l1d_900,bench_load_rate,2
bermuda_l1d_900,bench_store_rate,0.5
bermuda_l1d_900,cell_area_um2,11467.7
bermuda_l1d_900,core_area_um2,37485.6
bermuda_l1d_900,die_area_um2,39258.2
bermuda_l1d_900,excepted_endpoints,292
bermuda_l1d_900,exceptions,28
bermuda_l1d_900,hold_slack_ns,0.013352
bermuda_l1d_900,max_delays_ns,17.287
bermuda_l1d_900,period_ns,1.111
bermuda_l1d_900,power_mw,137.286
bermuda_l1d_900,setup_slack_ns,0.047397
bermuda_l1d_900,synth_cells,52803
bermuda_l1d_900,timed_endpoints,67374
bermuda_l1d_900,wire_length_um,809645
bermuda_l1d_eco,bench_conflict_share,0.4938
bermuda_l1d_eco,bench_cycles,10768
bermuda_l1d_eco,bench_fill_rate,0.25
bermuda_l1d_eco,bench_load_rate,2
bermuda_l1d_eco,bench_store_rate,0.5
bermuda_l1d_eco,cell_area_um2,11440.8
bermuda_l1d_eco,core_area_um2,37485.6
bermuda_l1d_eco,die_area_um2,39258.2
bermuda_l1d_eco,excepted_endpoints,292
bermuda_l1d_eco,exceptions,28
bermuda_l1d_eco,hold_slack_ns,0.014543
bermuda_l1d_eco,max_delays_ns,16.176
bermuda_l1d_eco,period_ns,1.176
bermuda_l1d_eco,power_mw,130.173
bermuda_l1d_eco,setup_slack_ns,0.015366
bermuda_l1d_eco,synth_cells,52542
bermuda_l1d_eco,timed_endpoints,67378
bermuda_l1d_eco,wire_length_um,821261
bermuda_l1d_eco_metal,bench_conflict_share,0.4938
bermuda_l1d_eco_metal,bench_cycles,10768
bermuda_l1d_eco_metal,bench_fill_rate,0.25
bermuda_l1d_eco_metal,bench_load_rate,2
bermuda_l1d_eco_metal,bench_store_rate,0.5
bermuda_l1d_eco_metal,cell_area_um2,11438.4
bermuda_l1d_eco_metal,core_area_um2,37485.6
bermuda_l1d_eco_metal,die_area_um2,39258.2
bermuda_l1d_eco_metal,excepted_endpoints,292
bermuda_l1d_eco_metal,exceptions,28
bermuda_l1d_eco_metal,hold_slack_ns,0.014545
bermuda_l1d_eco_metal,max_delays_ns,16.176
bermuda_l1d_eco_metal,period_ns,1.176
bermuda_l1d_eco_metal,power_mw,130.174
bermuda_l1d_eco_metal,setup_slack_ns,-0.020074
bermuda_l1d_eco_metal,synth_cells,52542
bermuda_l1d_eco_metal,timed_endpoints,67378
bermuda_l1d_eco_metal,wire_length_um,821632
