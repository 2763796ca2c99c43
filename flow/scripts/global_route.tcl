source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
source $::env(PROJECT_ROOT)/flow/scripts/repair.tcl
set ::clock_tree_built 1
load_design 4_cts.odb
release_scan_enable_setup

set_routing_rules
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "5_1_grt routed"

# repair at the routed parasitics, with the changed nets routed again after legalization;
# repair_timing inside an incremental routing session overflowed an edge's usage count (GRT-0228/0229)
# the SE pins of the sample buffer ended 2.6% over the slew limit at SS after routing (asap7-route-2)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
if {[remove_rebuffer_chains 4]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
pad_hot_spot
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_grt_congestion_repair.rpt

# antenna diodes where the kit has rules and a diode
if {$::env(ANTENNA_DIODE) ne ""} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
}
check_antennas -report_file $::env(BUILD_DIR)/5_1_grt_antennas.log

estimate_parasitics -global_routing
report_design_area
report_stage "5_1_grt repaired"
save_design 5_1_grt.odb
