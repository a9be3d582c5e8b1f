name,figure,value
havelock_tdr,bench_cycles,34339
havelock_tdr,bench_cycles_per_tile,2560
havelock_tdr,bench_lanes,2
havelock_tdr,cell_area_um2,18699.7
havelock_tdr,core_area_um2,113695
havelock_tdr,die_area_um2,116852
havelock_tdr,excepted_endpoints,1700
havelock_tdr,exceptions,18
havelock_tdr,hold_slack_ns,0.01013
havelock_tdr,max_delays_ns,7.499
havelock_tdr,period_ns,0.833
havelock_tdr,power_mw,238.517
havelock_tdr,setup_slack_ns,0.024308
havelock_tdr,synth_cells,101498
havelock_tdr,tile_cycles_times_lanes,5120
havelock_tdr,timed_endpoints,116927
havelock_tdr,wire_length_um,967757
