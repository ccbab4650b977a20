name,figure,value
tsd,bench_cycles_per_mb,303
tsd,cell_area_um2,11712.2
tsd,core_area_um2,27820.7
tsd,die_area_um2,29310.5
tsd,excepted_endpoints,5558
tsd,exceptions,24
tsd,hold_slack_ns,0.004878
tsd,max_delays_ns,0.943
tsd,period_ns,0.943
tsd,power_mw,74.6844
tsd,setup_slack_ns,0.023518
tsd,synth_cells,51201
tsd,timed_endpoints,71331
tsd,wire_length_um,450455
