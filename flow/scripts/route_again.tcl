source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
read_db $::env(BUILD_DIR)/5_2_drt.odb
set block [ord::get_db_block]

# the listed nets lose their wires and are routed again, against every other wire as saved
set file [open $::env(ROUTE_AGAIN)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 641 "no net $name in the routed database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 642 "[llength $names] nets routed again"

set untouched [wire_signatures $block]
set_routing_rules
set report $::env(BUILD_DIR)/5_2_drt_again.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
if {$::env(ANTENNA_DIODE) ne ""} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  }
}
check_antennas -report_file $::env(BUILD_DIR)/5_2_drt_again_antennas.log

set markers [router_markers $report]
if {$markers} {
  utl::error FLW 643 "detailed route left $markers violations, listed in $report"
}
set rerouted {}
dict for {name signature} $untouched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_geometry $wire] ne $signature} {
    lappend rerouted $name
  }
}
utl::info FLW 644 "[llength $rerouted] of [dict size $untouched] other nets have other wires after the route\
  [lrange $rerouted 0 9]"
write_db $::env(BUILD_DIR)/5_2_drt.odb
