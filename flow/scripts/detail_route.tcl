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

# The router exempts a trunk's wires near a cell pin from the trunk's rule, but saves them as plain wires, so
# any later session (the ECO stage's route, or a probe) checks them against the full rule: in ihp-route-11 a
# trunk's via landing on Metal3 read 0.29 um from a signal wire, against 0.42 um. The route is read back as such
# a session reads it, and the signal and clock nets inside a trunk's rule there are routed again around it.
set ::env(PROBE_NDR) keep
for {set round 0} {1} {incr round} {
  set probe $::env(BUILD_DIR)/5_2_drt_probe_$round
  file delete -force $probe
  catch {exec env PROBE_DB=$::env(BUILD_DIR)/5_2_drt.odb PROBE_OUT=$probe \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/scripts/route_probe.tcl \
    > $probe.log 2>@ stderr}
  if {[regexp {\[ERROR} [exec cat $probe.log]] || ![file exists $probe/summary.txt]
      || ![regexp {markers (\d+)} [exec cat $probe/summary.txt] -> markers]} {
    utl::error FLW 645 "the probe of the route wrote no count, see $probe.log"
  }
  set nets [string trim [exec cat $probe/nets.txt]]
  set count [expr {$nets eq "" ? 0 : [llength [split $nets \n]]}]
  utl::info FLW 646 "read back, round $round: $markers markers, $count nets to route again"
  if {!$markers} break
  if {$nets eq "" || $round >= 3} {
    utl::warn FLW 647 "$markers markers left beside the trunks, listed in $probe/drt.rpt"
    break
  }
  exec env ROUTE_AGAIN=$probe/nets.txt openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::env(PROJECT_ROOT)/flow/scripts/route_again.tcl > $::env(BUILD_DIR)/5_2_drt_again_$round.log 2>@ stderr
}
