# Routes the bypass change's nets in a session of its own, read from the DEF (the router crashes on a database
# whose nets were made special in an .odb session). Every other net is held as special wiring, so the router
# can neither move nor cross it. A net that only gains pins keeps its wires: a branch net of its own runs from
# one of its existing pins to the new ones, and the ECO stage appends that branch to the net.
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
foreach lef $::env(STREAM_LEFS) {
  read_lef $lef
}
read_def $::env(BYPASS_DEF_IN)
set block [ord::get_db_block]
remove_fillers

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 861 "no net $name in the ECO's DEF"
  }
  return $net
}

proc find_iterm {block inst term} {
  set instance [$block findInst $inst]
  if {$instance eq "NULL" || [set iterm [$instance findITerm $term]] eq "NULL"} {
    utl::error FLW 862 "no pin $inst/$term in the ECO's DEF"
  }
  return $iterm
}

# branch nets of the tapped nets
set plan [open $::env(BYPASS_PLAN)]
set routed {}
while {[gets $plan line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "full"} {
    lappend routed [lindex $line 1]
  } elseif {$kind eq "tap"} {
    lassign $line kind name branch tap_inst tap_term
    set net [find_net $block $name]
    set branch_net [odb::dbNet_create $block $branch]
    foreach {inst term} [concat [list $tap_inst $tap_term] [lrange $line 5 end]] {
      set iterm [find_iterm $block $inst $term]
      if {[$iterm getNet] ne $net} {
        utl::error FLW 863 "$inst/$term is not on $name"
      }
      $iterm disconnect
      $iterm connect $branch_net
    }
    lappend routed $branch
  } else {
    utl::error FLW 864 "unreadable line in $::env(BYPASS_PLAN): $line"
  }
}
close $plan

# every other net held: its wires become special wires, which the router takes as fixed shapes
# A held net with a non-default rule keeps the rule's wider spacing: its shapes on each layer where the rule
# spaces wider than the layer are widened by the difference, so that the change keeps the rule's distance from
# them (the IHP clock trunks' 0.42 um on Metal3, against the layer's 0.21 um: seven markers of the router probe
# in the first release-1.4 build).
proc hold_net {net} {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set widen {}
  if {$rule ne "NULL"} {
    foreach layer [[ord::get_db_tech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        dict set widen [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      }
    }
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $widen [$layer getName]]} {
              set extra [dict get $widen [$layer getName]]
              odb::dbSBox_create $special $layer [expr {$x + [$box xMin] - $extra}] [expr {$y + [$box yMin] - $extra}] \
                [expr {$x + [$box xMax] + $extra}] [expr {$y + [$box yMax] + $extra}] NONE
            }
          }
        } else {
          set layer [$shape getTechLayer]
          set extra [expr {[dict exists $widen [$layer getName]] ? [dict get $widen [$layer getName]] : 0}]
          odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
            [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# the router's patches (RECT) are no wire paths, so the held nets take them from the DEF's text
set patches {}
set file [open $::env(BYPASS_DEF_IN)]
set in_nets 0
set name ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
    set name $net_name
  }
  if {[string first RECT $line] < 0} {
    continue
  }
  if {![regexp {(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
      $line -> layer x y dx1 dy1 dx2 dy2]} {
    utl::error FLW 867 "unread patch of $name: $line"
  }
  dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
}
close $file
set tech [ord::get_db_tech]

set held 0
foreach net [$block getNets] {
  $net clearGuides
  if {[$net isSpecial]} {
    continue
  }
  if {[lsearch -exact $routed [$net getName]] >= 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set name [$net getName]
  hold_net $net
  if {[dict exists $patches $name]} {
    set special [lindex [$net getSWires] 0]
    if {$special eq ""} {
      set special [odb::dbSWire_create $net ROUTED]
    }
    foreach patch [dict get $patches $name] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  incr held
}
utl::info FLW 865 "$held nets held as special wiring with [llength [concat {*}[dict values $patches]]] patches, [llength $routed] nets to route: $routed"

# places where an earlier round of the change broke a rule, blocked on their layer
set blocks [open $::env(BYPASS_BLOCKS)]
set blocked 0
while {[gets $blocks line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  incr blocked
}
close $blocks
utl::info FLW 868 "$blocked places blocked"

# the lowest layers only
set_routing_layers -signal $::env(BYPASS_ROUTING_LAYERS) -clock $::env(BYPASS_ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(BYPASS_DRT_REPORT) -droute_end_iter $::env(BYPASS_ROUTE_ITERATIONS) -verbose 1

foreach name $routed {
  if {[[find_net $block $name] getWire] eq "NULL"} {
    utl::error FLW 866 "the router left $name without wires"
  }
}
write_def $::env(BYPASS_DEF_OUT)
