name,figure,value
pinhel_sgw,bench_cycles,7046
pinhel_sgw,bench_write_port_busy_pct,95
pinhel_sgw,cell_area_um2,14150.5
pinhel_sgw,core_area_um2,39272.3
pinhel_sgw,die_area_um2,40186.1
pinhel_sgw,excepted_endpoints,6462
pinhel_sgw,exceptions,10
pinhel_sgw,hold_slack_ns,0.003095
pinhel_sgw,max_delays_ns,13.441
pinhel_sgw,period_ns,0.941
pinhel_sgw,power_mw,221.383
pinhel_sgw,setup_slack_ns,0.012029
pinhel_sgw,synth_cells,80905
pinhel_sgw,timed_endpoints,71898
pinhel_sgw,wire_length_um,840782
pinhel_sgw_eco,bench_cycles,7046
pinhel_sgw_eco,bench_write_port_busy_pct,95
pinhel_sgw_eco,cell_area_um2,14253.3
pinhel_sgw_eco,core_area_um2,39272.3
pinhel_sgw_eco,die_area_um2,40186.1
pinhel_sgw_eco,excepted_endpoints,6536
pinhel_sgw_eco,exceptions,10
pinhel_sgw_eco,hold_slack_ns,0.002641
pinhel_sgw_eco,max_delays_ns,13.441
pinhel_sgw_eco,period_ns,0.941
pinhel_sgw_eco,power_mw,221.596
pinhel_sgw_eco,setup_slack_ns,0.01106
pinhel_sgw_eco,synth_cells,81769
pinhel_sgw_eco,timed_endpoints,72227
pinhel_sgw_eco,wire_length_um,862545
