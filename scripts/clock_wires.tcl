# the clock nets' wires of a routed database, and the markers of a router probe report, for clock_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(WIRES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "leaf"}]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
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
        set half [expr {[$layer getWidth] / 2.0}]
        puts $out [format "wire %s %s %.4f %.4f %.4f %.4f" $kind [$layer getName] \
          [expr {(min($x1, $x2) - $half) / $dbu}] [expr {(min($y1, $y2) - $half) / $dbu}] \
          [expr {(max($x1, $x2) + $half) / $dbu}] [expr {(max($y1, $y2) + $half) / $dbu}]]
        incr wires
      }
      set previous $point
    }
  }
}

# marker boxes of the report, if one is given
set markers 0
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report [open $::env(REPORT)]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      puts $out "marker $layer $x1 $y1 $x2 $y2"
      incr markers
    }
  }
  close $report
}
close $out
utl::info FLW 661 "$wires clock wire segments and $markers markers written to $::env(WIRES)"
