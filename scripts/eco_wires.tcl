proc fail {message} {
  puts "FAIL eco_wires: $message"
  exit 1
}

foreach name {ODB PLAN SPARES WIRES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(ODB) $::env(PLAN) $::env(SPARES)]
set start_file ""
if {[info exists ::env(START_ODB)] && $::env(START_ODB) ne ""} {
  set start_file $::env(START_ODB)
  lappend inputs $start_file
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file delete -force $::env(WIRES)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set start_block ""
if {$start_file ne ""} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]
  if {[$start_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    fail "$start_file and $::env(ODB) differ in database units"
  }
}

proc box_um {box} {
  return [join [lmap value $box {format %.4f [expr {$value / $::dbu}]}]]
}

# the decoder's Tcl binding cannot return a patch's offsets, so they are read from the wire's own opcodes (a rect
# code, 14, and three operand codes, 11), in the order in which the decoder meets the patches
proc wire_patches {wire} {
  set rect_code 14
  set operand_code 11
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != $rect_code} {
      continue
    }
    set offsets {}
    for {set operand $index} {$operand < $index + 4} {incr operand} {
      if {$operand > $index && ($operand >= [$wire length] || ([$wire getOpcode $operand] & 0x1f) != $operand_code)} {
        fail "[[$wire getNet] getName]: patch at opcode $index lacks its four offsets"
      }
      lappend offsets [$wire getData $operand]
    }
    lappend patches $offsets
  }
  return $patches
}

# each wire's segments and patches as {layer xMin yMin xMax yMax} in database units, and its vias as {name x y}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no wires"
  }
  set patches [wire_patches $wire]
  set segments {}
  set vias {}
  set layer ""
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set half [expr {[$layer getWidth] / 2}]
        lappend segments [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {![llength $previous]} {
        fail "[$net getName]: via [$via getName] before any point"
      }
      lappend vias [list [$via getName] {*}$previous]
      if {[$via getTopLayer] eq $layer} {
        set layer [$via getBottomLayer]
      } elseif {[$via getBottomLayer] eq $layer} {
        set layer [$via getTopLayer]
      } else {
        fail "[$net getName]: via [$via getName] does not touch [$layer getName]"
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {![llength $patches] || ![llength $previous]} {
        fail "[$net getName]: a patch that its opcodes do not hold"
      }
      set patches [lassign $patches offsets]
      lassign $previous x y
      lassign $offsets x1 y1 x2 y2
      lappend segments [list [$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      fail "[$net getName]: unknown wire opcode $opcode"
    }
  }
  if {[llength $patches]} {
    fail "[$net getName]: [llength $patches] patches that the decoder did not meet"
  }
  return [list [lsort -unique $segments] [lsort -unique $vias]]
}

# pins of the plan on their net
proc check_pins {net pins} {
  foreach {instance terminal} $pins {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $terminal]] eq "NULL"} {
      fail "no pin $instance/$terminal"
    }
    if {[$iterm getNet] ne $net} {
      fail "$instance/$terminal is not on [$net getName]"
    }
  }
}

set lines {}
set die [$block getDieArea]
lappend lines "die [box_um [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
lappend lines "start [expr {$start_file eq "" ? "none" : $start_file}]"

# spare islands and the spares put to work
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set bbox [$inst getBBox]
    lappend lines "spare [$inst getName] [box_um [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]"
  }
}
set used 0
set file [open $::env(SPARES)]
while {[gets $file name] >= 0} {
  if {[string trim $name] eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name of $::env(SPARES) is not in $::env(ODB)"
  }
  if {![string match spare_* $name]} {
    fail "$name of $::env(SPARES) is no spare cell"
  }
  set bbox [$inst getBBox]
  lappend lines "used $name [box_um [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]"
  incr used
}
close $file
if {!$used} {
  fail "$::env(SPARES) names no spare"
}

# wires of the plan's nets, those of tapped nets less the start database's
set counts {full 0 tapped 0}
set segments 0
set file [open $::env(PLAN)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} length]} {
    fail "unparsed plan line: $line"
  }
  set kind [lindex $line 0]
  set name [lindex $line 1]
  if {!($kind eq "full" && $length == 2) && !($kind eq "tap" && $length >= 7 && $length % 2 == 1)} {
    fail "unparsed plan line: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(ODB)"
  }
  lassign [wire_shapes $net] shapes vias
  if {$kind eq "tap"} {
    set kind tapped
    check_pins $net [lrange $line 3 end]
    if {$start_block ne ""} {
      set start_net [$start_block findNet $name]
      if {$start_net eq "NULL"} {
        fail "tapped net $name is not in $start_file"
      }
      lassign [wire_shapes $start_net] start_shapes start_vias
      foreach shape $start_shapes {
        if {[lsearch -exact -sorted $shapes $shape] < 0} {
          fail "$name lost its wire [lindex $shape 0] ([box_um [lrange $shape 1 4]]) of $start_file"
        }
      }
      set shapes [lmap shape $shapes {if {[lsearch -exact -sorted $start_shapes $shape] >= 0} continue; set shape}]
      set vias [lmap via $vias {if {[lsearch -exact -sorted $start_vias $via] >= 0} continue; set via}]
      if {![llength $shapes]} {
        fail "tapped net $name has no wire that $start_file lacks"
      }
    }
  }
  lappend lines "net $kind $name [llength $shapes] [llength $vias]"
  foreach shape $shapes {
    lappend lines "wire $kind [lindex $shape 0] [box_um [lrange $shape 1 4]]"
  }
  dict incr counts $kind
  incr segments [llength $shapes]
}
close $file
if {![dict get $counts full] && ![dict get $counts tapped]} {
  fail "$::env(PLAN) names no net"
}

set out [open $::env(WIRES) w]
puts $out [join $lines \n]
close $out
utl::info FLW 662 "[dict get $counts full] nets routed whole, [dict get $counts tapped] tapped\
  [expr {$start_block eq "" ? "(whole, no start database)" : "(new wiring only)"}], $segments wires and $used spares\
  written to $::env(WIRES)"
