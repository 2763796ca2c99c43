source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
set ::clock_tree_built 1

# extraction reorders the routed wires in memory and drops the router's patches (Min_Area and V1 enclosure
# faults at sign-off in asap7-route-1, and wires that the router then refuses as non-orthogonal, DRT-1010), so
# it runs in a session of its own, as for the views, and this one routes from the database as saved
set spef $::env(BUILD_DIR)/6_2_eco_before.spef
exec env ODB=$::env(BUILD_DIR)/6_1_fill.odb SPEF=$spef EXTRACTION_RULES=$::env(RCX_RULES) \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/scripts/extract_spef.tcl \
  > $::env(BUILD_DIR)/6_2_eco_extract.log 2>@ stderr
# the typical corner too, where sign-off judges clock slew
set ::env(TIMING_CORNER) "slow typical fast"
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

# setup is repaired below ECO_SETUP_MARGIN at the flow's extraction, which read 4 to 6 ps above sign-off on
# the worst ASAP7 paths of asap7-route-7 (+2.0 ps against -4.1 ps); hold only where it fails
set eco_setup_margin [expr {max($::env(ECO_SETUP_MARGIN), $::env(SETUP_SLACK_MARGIN))}]
set failing {}
foreach corner [sta::scenes] {
  # the margin is in the SDC's time unit (ps on ASAP7, ns on IHP), the slack in seconds
  if {[sta::time_sta_ui [sta::worst_slack_scene $corner max]] < $::env(ECO_SETUP_MARGIN)} {
    lappend failing "$corner max"
  }
  if {[sta::worst_slack_scene $corner min] < 0} {
    lappend failing "$corner min"
  }
}
# slew and capacitance against the Liberty's and the SDC's limits
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
  lappend failing "$electrical slew or capacitance violations"
}

# clock buffers whose registers see more than ECO_CLOCK_SLEW_NS of slew at the typical corner are sized up.
# Buffering a clock wire would move its registers' arrival (repair_clock_nets on 15 nets of ihp-route-2 gave
# 1.09 ns of skew), a larger driver moves it by a few ps.
set block [ord::get_db_block]
set clock_slew_report $::env(BUILD_DIR)/6_2_eco_clock_slew.txt
exec env CLOCK_SLEW_DB=6_1_fill.odb SPEF=[file rootname $spef]_typical.spef CLOCK_SLEW_REPORT=$clock_slew_report \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/scripts/clock_slew.tcl \
  > $::env(BUILD_DIR)/6_2_eco_clock_slew.log 2>@ stderr
set slow_clock_drivers {}
set listing [open $clock_slew_report]
while {[gets $listing line] >= 0} {
  lassign $line cell master slew pin
  utl::info FLW 628 "clock pin $pin: $slew ns of slew at the typical corner, driven by $cell ($master)"
  dict set slow_clock_drivers $cell $master
}
close $listing
# the next drive strength of the same buffer, from names that end in the drive (sg13g2_buf_8 to sg13g2_buf_16)
proc next_drive {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> prefix drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells */${prefix}*] {
    set name [$lib_cell name]
    if {[regexp "^${prefix}(\\d+)\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $lib_cell]
    }
  }
  return [lindex $best 1]
}
if {[dict size $slow_clock_drivers]} {
  lappend failing "clock slew over $::env(ECO_CLOCK_SLEW_NS) ns behind [join [dict keys $slow_clock_drivers] {, }]"
}

# the filled database as this stage's result; Tcl's file copy keeps the source's time stamp cut to whole
# seconds, which left 6_2_eco.odb older than 6_1_fill.odb for make, so the copy is touched
proc copy_fill {} {
  set target $::env(BUILD_DIR)/6_2_eco.odb
  file copy -force $::env(BUILD_DIR)/6_1_fill.odb $target
  exec touch $target
}

if {![llength $failing]} {
  utl::info FLW 621 "no setup miss inside the margin, no hold, slew or capacitance violation and no clock slew over the limit at the extracted\
    parasitics, nothing to change"
  copy_fill
  exit
}
utl::info FLW 622 "repairing [join $failing {; }] at the extracted parasitics"

# the unrepaired database stands if the repair below fails
copy_fill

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
  dict for {name master} $slow_clock_drivers {
    set larger [next_drive $master]
    if {$larger eq ""} {
      utl::warn FLW 626 "no larger drive than $master for $name"
      continue
    }
    replace_cell [get_cells $name] $larger
    utl::info FLW 627 "clock buffer $name sized from $master to [$larger name]"
  }
  # long nets of wide fanout (the scan enable of the sample buffer and tap bank) read up to 13% over the slew
  # limit at sign-off in asap7-route-6, where global route, whose fitted capacitance reads long nets low, saw
  # them within it
  repair_design -slew_margin 10 -cap_margin 10
  # repair_design judges the nets here by wire load models (EST-0027), not by the extraction, and left 14
  # scan enable pins of the sample buffer up to 4% over the fast corner's 320 ps of slew at sign-off in the
  # first build of the refrozen ASAP7 outline, all behind one BUFx24. At the extracted parasitics, the driver
  # of each pin still over a slew or capacitance limit is sized up one drive strength, or, at the largest
  # drive, its pins over the limit get a buffer of their own at their centre.
  set split 0
  dict for {name entry} [limit_violations] {
    lassign $entry driver pins
    set master [[$driver getMaster] getName]
    set larger [next_drive $master]
    if {$larger ne ""} {
      replace_cell [get_cells $name] $larger
      utl::info FLW 636 "$name sized from $master to [$larger name] for a pin over its slew or capacitance limit"
      continue
    }
    if {![llength $pins]} {
      utl::warn FLW 635 "$name ($master) is over a limit at its own pin and has no larger drive"
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    utl::info FLW 637 "[llength $pins] pins over a limit behind $name ($master, the largest drive) moved to\
      eco_split_$split at $location"
    incr split
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
  # hold is repaired only where it fails: 33 buffers for endpoints inside the stage margin left a scan input
  # without pin access in asap7-route-6 (DRT-1231)
  repair_timing -hold -hold_margin 0 -verbose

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
  utl::info FLW 623 "[dict size $nets] nets routed again: [dict keys $nets]"
  global_route -end_incremental

  # the clock trunks keep their rules: the incremental route checks them as the first route did
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ndr_nets
    }
  }
  utl::info FLW 633 "$ndr_nets clock nets routed under their non-default rules"

  # only nets without wires are routed (the router's incremental mode); a pin that still loses its access point
  # (DRT-1231) has its net's wires destroyed too and the route runs again, up to three times, never every net
  set untouched [wire_signatures $block]
  set routing [list -output_drc $::env(BUILD_DIR)/6_2_eco_drt.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
  for {set round 0} {1} {incr round} {
    if {![catch {detailed_route {*}$routing} route_message]} {
      break
    }
    set iterm [message_iterm $block $route_message]
    if {$round >= 3 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $route_message
    }
    set net [$iterm getNet]
    utl::warn FLW 629 "detailed route stopped on a pin without access point, routing its net [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set untouched [dict remove $untouched [$net getName]]
  }

  # nets that the repair did not touch must keep their wires as routed
  set rerouted {}
  dict for {name signature} $untouched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_geometry $wire] ne $signature} {
      lappend rerouted $name
    }
  }
  utl::info FLW 635 "[llength $rerouted] of [dict size $untouched] untouched nets have other wires after the route\
    [lrange $rerouted 0 9]"
} message]} {
  utl::warn FLW 624 "repair failed, 6_2_eco.odb stays as filled: $message"
  exit
}
# the router's own count of what it left: every marker in its report is a fault of this stage
set markers [router_markers $::env(BUILD_DIR)/6_2_eco_drt.rpt]
if {$markers} {
  utl::error FLW 634 "detailed route left $markers violations, listed in $::env(BUILD_DIR)/6_2_eco_drt.rpt"
}
utl::info FLW 634 "detailed route left no violation"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_design 6_2_eco.odb
extract_routed $::env(BUILD_DIR)/6_2_eco.spef
read_corner_parasitics $::env(BUILD_DIR)/6_2_eco.spef
report_stage "6_2_eco repaired"
