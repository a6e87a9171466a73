name,figure,value
pinhel_sgw,bench_cycles,7046
pinhel_sgw,bench_write_port_busy_pct,95
pinhel_sgw,cell_area_um2,14243.8
pinhel_sgw,core_area_um2,39272.3
pinhel_sgw,die_area_um2,40186.1
pinhel_sgw,excepted_endpoints,6456
pinhel_sgw,exceptions,10
pinhel_sgw,hold_slack_ns,0.005893
pinhel_sgw,max_delays_ns,13.441
pinhel_sgw,period_ns,0.941
pinhel_sgw,power_mw,222.158
pinhel_sgw,setup_slack_ns,0.011451
pinhel_sgw,synth_cells,81009
pinhel_sgw,timed_endpoints,71886
pinhel_sgw,wire_length_um,848360
