source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers from synthesis go; the resizer buffers again once cells are placed.
# the buffer behind each clock gate belongs to the clock_gate wrapper and stays.
if {$::env(REMOVE_ABC_BUFFERS)} {
  set kept {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == $::env(CLOCK_GATE_OUTPUT)"]]
    foreach load [get_cells -of_objects [get_pins -of_objects $gated -filter "direction == input"]] {
      lappend kept [get_full_name $load]
    }
  }
  set buffers {}
  foreach cell [get_cells -hierarchical *] {
    set lib_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    if {[$lib_cell is_buffer] && [get_full_name $cell] ni $kept} {
      lappend buffers $cell
    }
  }
  utl::info FLW 201 "removing [llength $buffers] synthesis buffers, keeping [llength $kept] cells behind clock gates"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}

# one tie cell for each tied pin
foreach tie $::env(TIE_PINS) {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

# cell area as the outline's utilization counts it
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline: frozen with the RTL, else a 2:1 die with the core at the utilization target
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  utl::info FLW 203 [format "cell area %.1f um2 at the frozen outline: %.2f%% of the core" \
    $cell_area [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0))}]]
  initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
  set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set margin $::env(CORE_MARGIN)
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(SITE)] ne "NULL"} {
      set site [$lib findSite $::env(SITE)]
    }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]

  # (2h - 2m)(h - 2m) = core area, solved for the die height h
  set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
  set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set sites [expr {round(($core_area / $core_height) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set margin_x [expr {round(($die_width - $core_width) / 4 / $site_width) * 2 * $site_width}]
  utl::info FLW 202 [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

  initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
}

source $::env(TRACKS_TCL)

# well taps where the kit needs them
if {$::env(TAP_CELL) ne ""} {
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
}

report_design_area
save_design 2_2_floorplan.odb
