name,figure,value
tsd,bench_cycles_per_mb,303
tsd,cell_area_um2,11144.7
tsd,core_area_um2,27820.7
tsd,die_area_um2,29310.5
tsd,excepted_endpoints,5702
tsd,exceptions,24
tsd,hold_slack_ns,0.004137
tsd,max_delays_ns,0.943
tsd,period_ns,0.943
tsd,power_mw,74.5194
tsd,setup_slack_ns,0.023417
tsd,synth_cells,51507
tsd,timed_endpoints,71443
tsd,wire_length_um,482342
