name,figure,value
xpic_asap7,bench_cycles_per_symbol,6
xpic_asap7,bench_xpol_to_error_cycles,16
xpic_asap7,cell_area_um2,5819.94
xpic_asap7,core_area_um2,9122.76
xpic_asap7,die_area_um2,9555.15
xpic_asap7,excepted_endpoints,0
xpic_asap7,exceptions,1
xpic_asap7,hold_slack_ns,0.00353
xpic_asap7,period_ns,1
xpic_asap7,power_mw,17.1504
xpic_asap7,setup_slack_ns,0.01824
xpic_asap7,synth_cells,45722
xpic_asap7,timed_endpoints,17703
xpic_asap7,wire_length_um,154430
xpic_asap7_bypass,bench_cycles_per_symbol,6
xpic_asap7_bypass,bench_xpol_to_error_cycles,16
xpic_asap7_bypass,cell_area_um2,5819.94
xpic_asap7_bypass,core_area_um2,9122.76
xpic_asap7_bypass,die_area_um2,9555.15
xpic_asap7_bypass,excepted_endpoints,0
xpic_asap7_bypass,exceptions,1
xpic_asap7_bypass,hold_slack_ns,0.00353
xpic_asap7_bypass,period_ns,1
xpic_asap7_bypass,power_mw,17.151
xpic_asap7_bypass,setup_slack_ns,0.01824
xpic_asap7_bypass,synth_cells,45645
xpic_asap7_bypass,timed_endpoints,17705
xpic_asap7_bypass,wire_length_um,154643
xpic_ihp,bench_cycles_per_symbol,6
xpic_ihp,bench_xpol_to_error_cycles,16
xpic_ihp,cell_area_um2,506920
xpic_ihp,core_area_um2,764211
xpic_ihp,die_area_um2,796978
xpic_ihp,excepted_endpoints,0
xpic_ihp,exceptions,1
xpic_ihp,hold_slack_ns,0.03693
xpic_ihp,period_ns,6
xpic_ihp,power_mw,35.9776
xpic_ihp,setup_slack_ns,0.040904
xpic_ihp,synth_cells,31273
xpic_ihp,timed_endpoints,12773
xpic_ihp,wire_length_um,1.05287e+06
xpic_ihp_bypass,bench_cycles_per_symbol,6
xpic_ihp_bypass,bench_xpol_to_error_cycles,16
xpic_ihp_bypass,cell_area_um2,506920
xpic_ihp_bypass,core_area_um2,764211
xpic_ihp_bypass,die_area_um2,796978
xpic_ihp_bypass,excepted_endpoints,0
xpic_ihp_bypass,exceptions,1
xpic_ihp_bypass,hold_slack_ns,0.036936
xpic_ihp_bypass,period_ns,6
xpic_ihp_bypass,power_mw,35.9801
xpic_ihp_bypass,setup_slack_ns,0.039925
xpic_ihp_bypass,synth_cells,31278
xpic_ihp_bypass,timed_endpoints,12775
xpic_ihp_bypass,wire_length_um,1.05472e+06
