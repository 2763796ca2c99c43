# signals below the chip's layers, the clock tree on the upper ones
proc set_routing_rules {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# parasitics of the routed layout, from one extraction for both corners
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# scan_en is timed as data in the flow so that the shift paths get hold repair, but setup from it counts
# only in the shift mode (10 times the period): at the functional period it would have the resizer
# rebuffer the enable tree without end
proc release_scan_enable_setup {} {
  set_false_path -setup -from [get_ports scan_en]
}
