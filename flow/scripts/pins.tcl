source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $::env(PIN_LAYERS) horizontal vertical
set horizontal_pitch [expr {double([[[ord::get_db_tech] findLayer $horizontal] getPitchY]) / $dbu}]
set vertical_pitch [expr {double([[[ord::get_db_tech] findLayer $vertical] getPitchX]) / $dbu}]
lassign $::env(PIN_SIZE) pin_width pin_length

# a port's bits, most significant first
proc ports {name} {
  set pattern [format {^%s(\[[0-9]+\])?$} $name]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# west edge, north to south: main stream, phase, cross-polarized samples
set west {}
foreach name {main_in_i main_in_q main_in_valid main_in_packet phase_in phase_in_valid xpol_in_i xpol_in_q xpol_in_valid} {
  lappend west {*}[ports $name]
}

# east edge: main stream beside its west partners, then decision and error
set east_main {}
foreach name [lsearch -all -inline $west main_in_*] {
  lappend east_main [string map {main_in_ main_out_} $name]
}
set east_slicer {}
foreach name {decision_i decision_q error_i error_q decision_valid} {
  lappend east_slicer {*}[ports $name]
}

# one slot pitch for both edges, on whole tracks, spread over the core height
set slots [expr {max([llength $west], [llength $east_main] + [llength $east_slicer])}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set pitch [expr {floor($core_height / $slots / $horizontal_pitch) * $horizontal_pitch}]
set top [expr {floor(($core_top - $pitch / 2) / $horizontal_pitch) * $horizontal_pitch}]

set slot 0
foreach name $west {
  set y [expr {$top - $slot * $pitch}]
  place_pin -pin_name $name -layer $horizontal -location [list 0 $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr slot
}
foreach name $east_main {
  set y [expr {$top - [lsearch -exact $west [string map {main_out_ main_in_} $name]] * $pitch}]
  place_pin -pin_name $name -layer $horizontal -location [list $die_width $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}
set slot [llength $east_main]
foreach name $east_slicer {
  set y [expr {$top - $slot * $pitch}]
  place_pin -pin_name $name -layer $horizontal -location [list $die_width $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr slot
}

# clock at the middle of the north edge
set middle [expr {round($die_width / 2 / $vertical_pitch) * $vertical_pitch}]
place_pin -pin_name clk -layer $vertical -location [list $middle $die_height] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary

# south edge: reset and instance strap at the west end, scan_en in the middle,
# and each chain's scan_in and scan_out a quarter strip either side of the centre of its strip
proc place_south {name x} {
  upvar vertical vertical vertical_pitch vertical_pitch pin_width pin_width pin_length pin_length
  set x [expr {round($x / $vertical_pitch) * $vertical_pitch}]
  place_pin -pin_name $name -layer $vertical -location [list $x 0] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}
set south_pitch [expr {4 * $vertical_pitch}]
set x [expr {double([$core xMin]) / $dbu}]
foreach name [concat rst_n [ports instance_id]] {
  place_south $name $x
  set x [expr {$x + $south_pitch}]
}
place_south scan_en $middle
set chains [llength [ports scan_in]]
set strip [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  place_south scan_in\[$chain\] [expr {($chain + 0.25) * $strip}]
  place_south scan_out\[$chain\] [expr {($chain + 0.75) * $strip}]
}

save_design 2_3_pins.odb
