name,figure,value
tsd,bench_cycles_per_mb,303
tsd,cell_area_um2,11005.2
tsd,core_area_um2,27820.7
tsd,die_area_um2,29310.5
tsd,excepted_endpoints,40478
tsd,exceptions,25
tsd,hold_slack_ns,0.008458
tsd,max_delays_ns,0.943
tsd,period_ns,0.943
tsd,power_mw,75.0945
tsd,setup_slack_ns,0.02474
tsd,synth_cells,51507
tsd,timed_endpoints,88831
tsd,wire_length_um,468700
