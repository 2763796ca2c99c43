source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
set ::clock_tree_built 1
load_design 6_2_eco.odb
release_scan_enable_setup

global_connect
check_placement
save_design 6_final.odb

# netlist without the cells that have no function (fill, taps), constraints as applied, parasitics
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
write_sdc -no_timestamp $::env(BUILD_DIR)/6_final.sdc

# the layout for the stream-out, in a folder of its own beside the technology file that reads it, written
# ahead of the extraction, which reorders the wires in memory
file mkdir $::env(BUILD_DIR)/stream
write_def $::env(BUILD_DIR)/stream/6_final.def

extract_routed $::env(BUILD_DIR)/6_final.spef
report_stage "6_final"
