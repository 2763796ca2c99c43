source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
set ::clock_tree_built 1

# sign-off judges clock-pin slew at the typical corner, loaded alone here
set ::env(TIMING_CORNER) typical
load_design $::env(CLOCK_SLEW_DB)
read_spef $::env(SPEF)

# the buffer that drives each register clock pin over the limit
set report [open $::env(CLOCK_SLEW_REPORT) w]
foreach pin [sta::all_registers -clock_pins] {
  # get_property gives the slew in the user unit (ns on IHP, ps on ASAP7)
  set slew [sta::time_ui_sta [get_property $pin slew_max]]
  if {$slew <= $::env(ECO_CLOCK_SLEW_NS) * 1e-9} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set lib_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
  if {![$lib_cell is_buffer]} continue
  puts $report [list [get_full_name $cell] [get_property $cell ref_name] [format %.4f [expr {$slew * 1e9}]] \
    [get_full_name $pin]]
}
close $report
