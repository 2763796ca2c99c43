proc load_design {name {sdc ""}} {
  # corner mismatches of the kit's own Liberty files
  suppress_message STA 1111
  suppress_message STA 1212

  # both corners, or the one that TIMING_CORNER names, as sign-off reads them
  set corners {slow fast}
  if {[info exists ::env(TIMING_CORNER)]} {
    set corners $::env(TIMING_CORNER)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(BUILD_DIR)/$name

  if {$sdc ne ""} {
    read_sdc $sdc
  } else {
    read_sdc $::env(SDC_FILE)
    # the flow times scan_en as data so that its tree is built and the shift paths get hold repair;
    # mode func holds it by case analysis
    unset_case_analysis [get_ports scan_en]
  }

  source $::env(RC_TCL)
  set_dont_use $::env(STAGE_DONT_USE)
}

proc save_design {name} {
  write_db $::env(BUILD_DIR)/$name
}

# the sample buffer and tap bank with their read muxes are the congestion hot spot:
# padding their cells lowers the placement density there
proc pad_hot_spot {} {
  set cells [get_cells -hierarchical $::env(HOT_SPOT_INSTANCES)]
  if {![llength $cells]} {
    utl::error FLW 301 "no cell matches $::env(HOT_SPOT_INSTANCES)"
  }
  utl::info FLW 302 "[llength $cells] cells of the sample buffer and tap bank padded by $::env(HOT_SPOT_PADDING) sites"
  set_placement_padding -instances $cells -left $::env(HOT_SPOT_PADDING) -right $::env(HOT_SPOT_PADDING)
}
