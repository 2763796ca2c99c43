source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1
load_design 5_2_drt.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
save_design 6_1_fill.odb
