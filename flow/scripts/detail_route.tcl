source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
set ::clock_tree_built 1
load_design 5_1_grt.odb
set_routing_rules

set routing [list -output_drc $::env(BUILD_DIR)/5_2_drt.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$routing

# nets that still break an antenna rule get a diode and are routed again
if {$::env(ANTENNA_DIODE) ne ""} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route {*}$routing
  }
}
check_antennas -report_file $::env(BUILD_DIR)/5_2_drt_antennas.log

report_design_area
save_design 5_2_drt.odb
