source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 2_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails under the rows, then straps layer by layer, VDD and VSS interleaved at half the pitch
define_pdn_grid -name block -voltage_domains Core -pins $::env(PDN_PIN_LAYER)
set below ""
foreach {rail rail_width} $::env(PDN_RAILS) {
  add_pdn_stripe -grid block -layer $rail -width $rail_width -followpins
  if {$below ne ""} {
    add_pdn_connect -grid block -layers [list $below $rail]
  }
  set below $rail
}
foreach {layer width pitch offset} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid block -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
  add_pdn_connect -grid block -layers [list $below $layer]
  set below $layer
}
pdngen

save_design 2_4_pdn.odb
