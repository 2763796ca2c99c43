suppress_message STA 1111
suppress_message STA 1212

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
define_corners $corner
foreach lib $::env(LIBERTY) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [lindex [sta::scenes] 0]

proc constrain {} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(SDC)]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc driver_pin {net} {
  set pins [$net pin_iterator]
  set found NULL
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::pin_direction $pin]
    if {[$pin is_top_level_port] ? $direction eq "input" : $direction in {output bidirect tristate}} {
      set found $pin
      break
    }
  }
  $pins finish
  return $found
}

# cuts of each via, by its name
proc via_cuts {via} {
  global cuts
  set name [$via getName]
  if {![info exists cuts($name)]} {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
        set layer [$box_layer getName]
        incr count
      }
    }
    if {!$count} {
      utl::error FLW 651 "via $name has no cut"
    }
    set cuts($name) [list $layer $count]
  }
  return $cuts($name)
}

# the global route estimate's wire length on each layer, from a known capacitance per micron on that layer and
# a millionth of it on the others (the estimator takes a zero as unset and falls back to the database's value)
proc global_route_lengths {routing unit_cap} {
  global corner scene lengths
  foreach layer $routing {
    foreach name $routing {
      set_layer_rc -layer $name -resistance [sta::resistance_sta_ui 1.0] \
        -capacitance [sta::capacitance_sta_ui [expr {$name eq $layer ? $unit_cap : 1e-6 * $unit_cap}]] -corner $corner
    }
    estimate_parasitics -global_routing
    foreach net [get_nets -hierarchical *] {
      lappend lengths($net) [expr {[$net wire_capacitance $scene max] / $unit_cap}]
    }
  }
  # the other layers' share back out
  set count [llength $routing]
  foreach net [array names lengths] {
    set total [expr {[tcl::mathop::+ {*}$lengths($net)] / (1 + 1e-6 * ($count - 1))}]
    set lengths($net) [lmap value $lengths($net) { expr {max(0.0, ($value - 1e-6 * $total) / (1 - 1e-6))} }]
  }
}

proc write_wires {} {
  global block tech scene lengths
  set dbu [$block getDbUnitsPerMicron]
  set routing {}
  set cut_layers {}
  foreach layer [$tech getLayers] {
    switch [$layer getType] {
      ROUTING { lappend routing [$layer getName] }
      CUT { lappend cut_layers [$layer getName] }
    }
  }

  set unit_cap 1e-16
  global_route_lengths $routing $unit_cap

  # the estimator's Steiner length, from a known capacitance per micron on every net
  foreach kind {-signal -clock} {
    set_wire_rc $kind -resistance [sta::resistance_sta_ui 1.0] -capacitance [sta::capacitance_sta_ui $unit_cap]
  }
  estimate_parasitics -placement

  set out [open $::env(OUT) w]
  puts $out [join [concat net clock pins steiner_um [lmap name $routing { set _ ${name}_um }] \
    [lmap name $cut_layers { set _ ${name}_vias }] [lmap name $cut_layers { set _ ${name}_parallel }] \
    [lmap name $routing { set _ global_${name}_um }]] \t]
  set walk [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set nets 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} continue
    set wire [$db_net getWire]
    if {$wire eq "NULL"} continue
    set driver [driver_pin $net]
    set clock [expr {$driver ne "NULL" && [sta::is_clock $driver]}]
    set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
    set steiner [expr {[$net wire_capacitance $scene max] / $unit_cap}]

    array unset length
    array unset vias
    array unset parallel
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          lassign [via_cuts $via] layer count
          set vias($layer) [expr {[info exists vias($layer)] ? $vias($layer) + 1 : 1}]
          set parallel($layer) [expr {[info exists parallel($layer)] ? $parallel($layer) + 1.0 / $count : 1.0 / $count}]
        } else {
          set layer [[$shape cget -layer] getName]
          set um [expr {double([$item getLength]) / $dbu}]
          set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $um : $um}]
        }
      }
    }

    set row [list [$db_net getName] $clock $pins [format %.3f $steiner]]
    foreach name $routing {
      lappend row [expr {[info exists length($name)] ? [format %.3f $length($name)] : 0}]
    }
    foreach name $cut_layers {
      lappend row [expr {[info exists vias($name)] ? $vias($name) : 0}]
    }
    foreach name $cut_layers {
      lappend row [expr {[info exists parallel($name)] ? [format %.4f $parallel($name)] : 0}]
    }
    foreach value $lengths($net) {
      lappend row [format %.3f $value]
    }
    puts $out [join $row \t]
    incr nets
  }
  close $out
  utl::info FLW 652 "$nets routed nets written to $::env(OUT)"
}

proc read_parasitics {} {
  switch $::env(PARASITICS) {
    spef {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
      read_spef $::env(SPEF)
      sta::set_path_divider /
    }
    placement - global_routing {
      estimate_parasitics -$::env(PARASITICS)
    }
    default {
      utl::error FLW 653 "PARASITICS is spef, placement or global_routing, not $::env(PARASITICS)"
    }
  }
}

proc write_timing {} {
  global scene
  if {$::env(PARASITICS) ne "spef"} {
    source $::env(RC_TCL)
  }
  read_parasitics
  constrain
  # a load set in the SDC reaches the reduced nets only once the parasitics are read again
  read_parasitics

  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_scene_cmd $scene max]
  set out [open $::env(OUT).tsv w]
  puts $out [format "worst\t%.6f" [expr {$worst * 1e9}]]
  puts $out [format "tns\t%.6f" [expr {$total * 1e9}]]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "slack\t%.6f\t%s" [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  }
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue
    puts $out [format "net\t%.6g\t%s" [expr {[$net wire_capacitance $scene max] * 1e15}] [$db_net getName]]
  }
  close $out
  write_sdf -digits 6 -no_timestamp -no_version $::env(OUT).sdf
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $::env(OUT).rpt
  utl::info FLW 654 [format "%s: setup WNS %.4f ns, TNS %.4f ns" $::env(OUT) [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

switch $::env(STEP) {
  wires {
    constrain
    set guides 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        set guides 1
        break
      }
    }
    if {!$guides} {
      utl::error FLW 659 "$::env(ODB) holds no global route guides"
    }
    write_wires
  }
  timing {
    write_timing
  }
  default {
    utl::error FLW 655 "STEP is wires or timing, not $::env(STEP)"
  }
}
