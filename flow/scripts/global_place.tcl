source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 2_4_pdn.odb

# routability counts only the signal layers, the chip owns the layers above
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pad_hot_spot
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_design 3_1_global_place.odb
