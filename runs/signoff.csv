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
tsd-1g25,bench_cycles_per_mb,304
tsd-1g25,cell_area_um2,11494.5
tsd-1g25,core_area_um2,27820.7
tsd-1g25,die_area_um2,29310.5
tsd-1g25,excepted_endpoints,41238
tsd-1g25,exceptions,25
tsd-1g25,hold_slack_ns,0.006702
tsd-1g25,max_delays_ns,0.8
tsd-1g25,period_ns,0.8
tsd-1g25,power_mw,85.4067
tsd-1g25,setup_slack_ns,0.016777
tsd-1g25,synth_cells,56686
tsd-1g25,timed_endpoints,90465
tsd-1g25,wire_length_um,478622
tsd-1g25-lp,bench_cycles_per_mb,304
tsd-1g25-lp,cell_area_um2,11504.6
tsd-1g25-lp,core_area_um2,27820.7
tsd-1g25-lp,die_area_um2,29310.5
tsd-1g25-lp,excepted_endpoints,41076
tsd-1g25-lp,exceptions,25
tsd-1g25-lp,hold_slack_ns,0.002121
tsd-1g25-lp,max_delays_ns,0.8
tsd-1g25-lp,period_ns,0.8
tsd-1g25-lp,power_mw,43.6731
tsd-1g25-lp,setup_slack_ns,0.011637
tsd-1g25-lp,synth_cells,56558
tsd-1g25-lp,timed_endpoints,89661
tsd-1g25-lp,wire_length_um,487731
tsd-compact,bench_cycles_per_mb,303
tsd-compact,cell_area_um2,10997.1
tsd-compact,core_area_um2,22844.2
tsd-compact,die_area_um2,24196.3
tsd-compact,excepted_endpoints,40606
tsd-compact,exceptions,25
tsd-compact,hold_slack_ns,0.011535
tsd-compact,max_delays_ns,0.943
tsd-compact,period_ns,0.943
tsd-compact,power_mw,74.6516
tsd-compact,setup_slack_ns,0.046865
tsd-compact,synth_cells,51552
tsd-compact,timed_endpoints,88911
tsd-compact,wire_length_um,450579
tsd-eco1,bench_cycles_per_mb,303
tsd-eco1,cell_area_um2,11051.3
tsd-eco1,core_area_um2,27820.7
tsd-eco1,die_area_um2,29310.5
tsd-eco1,excepted_endpoints,40608
tsd-eco1,exceptions,25
tsd-eco1,hold_slack_ns,0.008449
tsd-eco1,max_delays_ns,0.943
tsd-eco1,period_ns,0.943
tsd-eco1,power_mw,75.1281
tsd-eco1,setup_slack_ns,0.024597
tsd-eco1,synth_cells,51552
tsd-eco1,timed_endpoints,88912
tsd-eco1,wire_length_um,475018
