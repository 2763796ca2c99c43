name,figure,value
xpic_asap7,bench_cycles_per_symbol,6
xpic_asap7,bench_xpol_to_error_cycles,16
xpic_asap7,cell_area_um2,7114.35
xpic_asap7,core_area_um2,10675.7
xpic_asap7,die_area_um2,11187.1
xpic_asap7,excepted_endpoints,0
xpic_asap7,exceptions,2
xpic_asap7,hold_slack_ns,0.003221
xpic_asap7,period_ns,1
xpic_asap7,power_mw,17.8282
xpic_asap7,setup_slack_ns,0.006372
xpic_asap7,synth_cells,49103
xpic_asap7,timed_endpoints,14030
xpic_asap7,wire_length_um,159521
