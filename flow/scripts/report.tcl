source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design $::env(STAGE).odb $::env(PROJECT_ROOT)/constraints/$::env(KIT)/$::env(MODE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placed cells and area, taps apart
set cells 0
set area 0.0
set taps 0.0
set fast_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *TAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
    set taps [expr {$taps + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match $::env(FAST_VT_CELLS) [$master getName]]} {
    incr fast_vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
utl::info FLW 501 [format "%s %s at %s: %d placed cells, cell area %.0f um2, utilization %.1f%%, fast-Vt share %.1f%%" \
  $::env(STAGE) $::env(MODE) $::env(TIMING_CORNER) $cells $area [expr {100 * ($area + $taps) / $core_area}] \
  [expr {100.0 * $fast_vt / $cells}]]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# worst endpoints with their start points and logic depth
proc report_paths {side count} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start [lsearch -exact [lmap pin $pins {get_property $pin is_register_clock}] 1]
    set pins [lrange $pins [expr {max($start, 0)}] end]
    set levels 0
    set buffers 0
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set cell [lindex [get_lib_cells */[get_property [$pin instance] ref_name]] 0]
      incr levels
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
      }
    }
    puts [format "%s %9.3f  %3d levels (%3d buffers or inverters)  %s -> %s" $side \
      [sta::time_sta_ui [$path_end slack]] $levels $buffers \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
}
report_paths max 30
report_paths min 10
report_checks -path_delay max -fields {fanout cap slew} -digits 3
