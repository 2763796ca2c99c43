name,figure,value
xpic_asap7,bench_cycles_per_symbol,6
xpic_asap7,bench_xpol_to_error_cycles,16
xpic_asap7,cell_area_um2,6698.31
xpic_asap7,core_area_um2,10640
xpic_asap7,die_area_um2,11106.5
xpic_asap7,excepted_endpoints,0
xpic_asap7,exceptions,2
xpic_asap7,hold_slack_ns,0.005385
xpic_asap7,period_ns,1
xpic_asap7,power_mw,17.7176
xpic_asap7,setup_slack_ns,0.003954
xpic_asap7,synth_cells,49064
xpic_asap7,timed_endpoints,14030
xpic_asap7,wire_length_um,167598
xpic_ihp,bench_cycles_per_symbol,6
xpic_ihp,bench_xpol_to_error_cycles,16
xpic_ihp,cell_area_um2,499838
xpic_ihp,core_area_um2,764211
xpic_ihp,die_area_um2,796978
xpic_ihp,excepted_endpoints,0
xpic_ihp,exceptions,2
xpic_ihp,hold_slack_ns,0.049535
xpic_ihp,period_ns,6
xpic_ihp,power_mw,34.627
xpic_ihp,setup_slack_ns,0.026686
xpic_ihp,synth_cells,31271
xpic_ihp,timed_endpoints,10100
xpic_ihp,wire_length_um,1.05732e+06
