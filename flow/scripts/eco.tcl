source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
set ::clock_tree_built 1

# extraction reorders the routed wires in memory and drops the router's patches (Min_Area and V1 enclosure
# faults at sign-off in asap7-route-1, and wires that the router then refuses as non-orthogonal, DRT-1010), so
# it runs in a session of its own, as for the views, and this one routes from the database as saved
set spef $::env(BUILD_DIR)/6_2_eco_before.spef
exec env ODB=$::env(BUILD_DIR)/6_1_fill.odb SPEF=$spef EXTRACTION_RULES=$::env(RCX_RULES) \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/scripts/extract_spef.tcl \
  > $::env(BUILD_DIR)/6_2_eco_extract.log 2>@ stderr
load_design 6_1_fill.odb
release_scan_enable_setup

# sign-off scales the nominal extraction's capacitance at the slow and fast corners (ihp-route-2 read
# +0.078 ns of setup at the nominal parasitics and -0.127 ns at sign-off), and so does this stage
proc read_corner_parasitics {spef} {
  foreach corner [sta::scenes] {
    set scale $::env(CAPACITANCE_SCALE_$corner)
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      utl::error FLW 625 "$spef has no *C_UNIT line to scale"
    }
    read_spef -corner $corner $scaled
  }
}
read_corner_parasitics $spef
report_stage "6_2_eco extracted"

set failing {}
foreach corner [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $corner $side] < 0} {
      lappend failing "$corner $side"
    }
  }
}

# clock nets that span more than ECO_CLOCK_MAX_WIRE_UM (half perimeter of their pins) get repeaters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $::env(ECO_CLOCK_MAX_WIRE_UM)} {
    lappend long_clocks [format "%s (%.0f um)" [$net getName] $span]
  }
}
if {[llength $long_clocks]} {
  lappend failing "[llength $long_clocks] clock nets over $::env(ECO_CLOCK_MAX_WIRE_UM) um: [join $long_clocks {, }]"
}

if {![llength $failing]} {
  utl::info FLW 621 "no setup or hold violation at the extracted parasitics and no long clock net, nothing to change"
  file copy -force $::env(BUILD_DIR)/6_1_fill.odb $::env(BUILD_DIR)/6_2_eco.odb
  exit
}
utl::info FLW 622 "repairing [join $failing {; }] at the extracted parasitics"

# the unrepaired database stands if the repair below fails
file copy -force $::env(BUILD_DIR)/6_1_fill.odb $::env(BUILD_DIR)/6_2_eco.odb

# cells as they stand, to find those that the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# buffers only inserted and cells only resized, so that no untouched cell changes its nets
# the router's session starts ahead of the repair, whose changes it records
if {[catch {
  set_routing_rules
  remove_fillers
  # rebuffering builds its trees from global routes, which a routed database lacks (RSZ-0074 in ihp-route-1):
  # every net is routed globally first, and the detailed wires stay
  global_route
  global_route -start_incremental
  repair_clock_nets -max_wire_length $::env(ECO_CLOCK_MAX_WIRE_UM)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_hot_spot
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the padding serves legalization only: left on, it fails the filler's placement check (DPL-0011)
  set_placement_padding -instances [get_cells -hierarchical $::env(HOT_SPOT_INSTANCES)] -left 0 -right 0

  # every net on a new, resized or moved cell loses its wires and is routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 623 "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/6_2_eco_drt.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
} message]} {
  utl::warn FLW 624 "repair failed, 6_2_eco.odb stays as filled: $message"
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_design 6_2_eco.odb
extract_routed $::env(BUILD_DIR)/6_2_eco.spef
read_corner_parasitics $::env(BUILD_DIR)/6_2_eco.spef
report_stage "6_2_eco repaired"
