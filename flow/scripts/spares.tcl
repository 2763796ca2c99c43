# Spare cell pool: islands of spare cells on a regular grid over the core, for later changes on metal alone.
# The stage runs after global placement, so the islands can be kept out of the placed hot spot, and before
# scan stitching, so the spare flops join the chains like every other scan flop.
#
#   SPARE_GRID      columns and rows of the grid of islands
#   SPARE_CELLS     each island's cells, as triples: name, count, master pattern. Of the masters that match a
#                   pattern and are not on the stage's dont-use list, the one that the placed logic uses most
#                   is taken, so a spare has the drive strength common in the logic around it
#   SPARE_TIE_HIGH  input pins tied high (the inactive level of a reset); every other data input is tied low
#   SPARE_ROWS      rows that an island's cells fill around its grid point
#   SPARE_HOT_SHARE largest share of hot-spot cell area in the window around an island
#
# Names: island NN counts from the south-west corner, west to east, then south to north. Its cells are
# spare_NN_<name>_<k>, its tie cells spare_NN_tielo_<k> and spare_NN_tiehi_<k>, and their nets spare_NN_lo_<k>
# and spare_NN_hi_<k>. Spare gates and the pool's
# tie cells are dont_touch; spare flops are left free, since a dont_touch flop stops the clock tree builder,
# so the tree takes them as sinks and the stitcher puts them on the chains. Every clock pin goes to the
# clock port's net (the ungated tree), every scan enable to scan_en, every scan input is left to the stitcher,
# and every output is left open.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns rows
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin
set tie_high_pins $::env(SPARE_TIE_HIGH)

# --- masters: the one of each pattern that the placed logic uses most ---------------------------------------
proc dont_use {name} {
  foreach pattern $::env(STAGE_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set kinds {}
foreach {kind count pattern} $::env(SPARE_CELLS) {
  set best ""
  set best_count 0
  dict for {name number} $used {
    if {[string match $pattern $name] && ![dont_use $name] && $number > $best_count} {
      set best $name
      set best_count $number
    }
  }
  if {$best eq ""} {
    utl::error FLW 701 "no placed cell matches $pattern outside the dont-use list"
  }
  lappend kinds [list $kind $count [$db findMaster $best]]
  utl::info FLW 702 "spare $kind: $count per island of $best, the most used of $pattern ($best_count placed)"
}

set tie_masters {}
foreach tie $::env(TIE_PINS) {
  lassign [split $tie /] master pin
  set level [expr {[string match -nocase *HI* $master] ? "hi" : "lo"}]
  dict set tie_masters $level [list [$db findMaster $master] $pin]
}

# --- keep-outs, by query -------------------------------------------------------------------------------------
# placement blockages; the power straps' via stacks down to the rails, as columns in x over the core (an
# island's pins under a stack would be hard to reach on the low layers); the signal pins with a margin of a
# quarter pitch
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_columns {}
set rail_layers [lmap {layer width} $::env(PDN_RAILS) {set layer}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      # the rails' own vias (up to the top rail layer) run along every row
      if {[[$via getTopLayer] getName] ni $rail_layers} {
        lappend strap_columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_columns [lsort -unique $strap_columns]
set pin_margin_x [expr {int($pitch_x / 4)}]
set pin_margin_y [expr {int($pitch_y / 4)}]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keepouts [list [expr {[$box xMin] - $pin_margin_x}] [expr {[$box yMin] - $pin_margin_y}] \
        [expr {[$box xMax] + $pin_margin_x}] [expr {[$box yMax] + $pin_margin_y}]]
      incr pins
    }
  }
}
utl::info FLW 703 "keep-outs: [llength [$block getBlockages]] placement blockages, [llength $strap_columns]\
 strap via columns, $pins signal pins"

# --- the hot spot as placed: share of hot-spot cell area in a window of half a pitch around a point ---------
set hot_cells {}
foreach pattern $::env(HOT_SPOT_INSTANCES) {
  foreach cell [get_cells -hierarchical $pattern] {
    dict set hot_cells [sta::sta_to_db_inst $cell] 1
  }
}
# cell area on a grid of bins of an eighth of a pitch
set bin_x [expr {$pitch_x / 8.0}]
set bin_y [expr {$pitch_y / 8.0}]
set all_area [dict create]
set hot_area [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $bin_x)}] [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $bin_y)}]]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict set all_area $key [expr {[dict exists $all_area $key] ? [dict get $all_area $key] + $area : $area}]
  if {[dict exists $hot_cells $inst]} {
    dict set hot_area $key [expr {[dict exists $hot_area $key] ? [dict get $hot_area $key] + $area : $area}]
  }
}
proc hot_share {x y} {
  upvar #0 bin_x bin_x bin_y bin_y all_area all_area hot_area hot_area
  set cx [expr {int($x / $bin_x)}]
  set cy [expr {int($y / $bin_y)}]
  set all 0.0
  set hot 0.0
  for {set i [expr {$cx - 2}]} {$i <= $cx + 2} {incr i} {
    for {set j [expr {$cy - 2}]} {$j <= $cy + 2} {incr j} {
      if {[dict exists $all_area [list $i $j]]} {
        set all [expr {$all + [dict get $all_area [list $i $j]]}]
      }
      if {[dict exists $hot_area [list $i $j]]} {
        set hot [expr {$hot + [dict get $hot_area [list $i $j]]}]
      }
    }
  }
  return [expr {$all > 0 ? $hot / $all : 0.0}]
}

# --- island sizes: the cells' total width over the rows --------------------------------------------------------
set inputs_low 0
set inputs_high 0
set width 0
foreach entry $kinds {
  lassign $entry kind count master
  set width [expr {$width + $count * [$master getWidth]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {$pin in [list $scan_in_pin $scan_enable_pin $::env(SCAN_CLOCK_PIN)]} continue
    if {$pin in $tie_high_pins} {
      incr inputs_high $count
    } else {
      incr inputs_low $count
    }
  }
}
set ties_low [expr {($inputs_low + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
set ties_high [expr {($inputs_high + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
set width [expr {$width + $ties_low * [[lindex [dict get $tie_masters lo] 0] getWidth] \
  + $ties_high * [[lindex [dict get $tie_masters hi] 0] getWidth]}]
set island_width [expr {$width / $::env(SPARE_ROWS) + 1}]

# where the straps' via columns stand closer than two islands' width (ASAP7's straps at 2.7 um), no island
# fits between them, and they are not kept out
set gaps {}
set previous ""
foreach column [lsort -integer -index 0 $strap_columns] {
  if {$previous ne "" && [lindex $column 0] > $previous} {
    lappend gaps [expr {[lindex $column 0] - $previous}]
  }
  set previous [expr {$previous eq "" ? [lindex $column 1] : max($previous, [lindex $column 1])}]
}
if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] < 2 * $island_width} {
  utl::info FLW 708 [format "strap via columns %.2f um apart at least, under two islands' width (%.2f um):\
 not kept out" [expr {[tcl::mathfunc::min {*}$gaps] / double($dbu)}] [expr {2.0 * $island_width / $dbu}]]
  set strap_columns {}
} else {
  utl::info FLW 708 [format "strap via columns kept out, %.2f um apart at least, islands %.2f um wide" \
    [expr {([llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0) / double($dbu)}] [expr {double($island_width) / $dbu}]]
}

proc in_keepout {x y} {
  upvar #0 keepouts keepouts strap_columns strap_columns island_width island_width pitch_x pitch_x
  set half [expr {$island_width / 2}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  foreach column $strap_columns {
    lassign $column x0 x1
    if {$x + $half > $x0 && $x - $half < $x1} {
      return 1
    }
  }
  return 0
}

# --- island points: the grid point, or the nearest point off the keep-outs and out of the hot spot --------
# Islands whose grid point is clear keep it; the others, in grid order, take the nearest clear point of a
# lattice of a sixteenth of a pitch over the core that lies at least half a pitch in x or in y from every
# island placed before it.
set step_x [expr {$pitch_x / 16.0}]
set step_y [expr {$pitch_y / 16.0}]
set grid {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend grid [list [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]]
  }
}
proc clear {x y} {
  expr {![in_keepout $x $y] && [hot_share $x $y] <= $::env(SPARE_HOT_SHARE)}
}
set chosen [dict create]
set island 0
foreach point $grid {
  lassign $point gx gy
  if {[clear $gx $gy]} {
    dict set chosen $island [list $gx $gy]
  }
  incr island
}
proc apart {x y island} {
  upvar #0 chosen chosen pitch_x pitch_x pitch_y pitch_y
  dict for {index other} $chosen {
    lassign $other ox oy
    if {$index != $island && abs($x - $ox) < $pitch_x / 2 && abs($y - $oy) < $pitch_y / 2} {
      return 0
    }
  }
  return 1
}
set lattice {}
for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {set x [expr {$x + $step_x}]} {
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step_y}]} {
    lappend lattice [list $x $y]
  }
}
set island 0
foreach point $grid {
  lassign $point gx gy
  if {![dict exists $chosen $island]} {
    set candidates [lsort -real -index 0 [lmap candidate $lattice {
      lassign $candidate x y
      list [expr {hypot($x - $gx, $y - $gy)}] $x $y
    }]]
    foreach candidate $candidates {
      lassign $candidate distance x y
      if {[clear $x $y] && [apart $x $y $island]} {
        dict set chosen $island [list $x $y]
        break
      }
    }
    if {![dict exists $chosen $island]} {
      utl::error FLW 704 [format "island at grid point (%.2f, %.2f) um: no clear point" [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
    }
  }
  incr island
}
set points {}
set island 0
foreach point $grid {
  lassign $point gx gy
  lassign [dict get $chosen $island] x y
  lappend points [list $x $y $gx $gy [hot_share $gx $gy] [hot_share $x $y]]
  incr island
}

# --- the islands ------------------------------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  utl::error FLW 705 "no net on clk or scan_en"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set block_rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]

set map [open $::env(BUILD_DIR)/spare_islands.txt w]
puts $map "# island x_um y_um grid_x_um grid_y_um hot_share_at_grid hot_share cells (written by flow/scripts/spares.tcl)"
set island 0
set created 0
set ties 0
set touched {}
foreach point $points {
  lassign $point x y gx gy share_at_grid share
  set tag [format %02d $island]

  # cells, widest first, then the pool's tie cells
  set cells {}
  foreach entry [lsort -integer -decreasing -index 3 [lmap e $kinds {list {*}$e [[lindex $e 2] getWidth]}]] {
    lassign $entry kind count master
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$k]
      lappend cells $inst
      incr created
    }
  }
  set tie_cells {lo {} hi {}}
  foreach level {lo hi} number [list $ties_low $ties_high] {
    lassign [dict get $tie_masters $level] master pin
    for {set k 0} {$k < $number} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${tag}_tie${level}_$k]
      # the net is named apart from the cell: a netlist can't hold a net and a cell of one name
      set net [odb::dbNet_create $block spare_${tag}_${level}_$k]
      [$inst findITerm $pin] connect $net
      dict lappend tie_cells $level [list $inst $net 0]
      lappend cells $inst
      incr ties
    }
  }

  # connections
  set next {lo 0 hi 0}
  foreach inst $cells {
    set master [$inst getMaster]
    set sequential [expr {[$master findMTerm $scan_enable_pin] ne "NULL"}]
    if {[string match spare_*_tie* [$inst getName]]} {
      lappend touched $inst
      continue
    }
    if {!$sequential} {
      lappend touched $inst
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$sequential && $pin eq $::env(SCAN_CLOCK_PIN)} {
        $iterm connect $clock_net
      } elseif {$sequential && $pin eq $scan_enable_pin} {
        $iterm connect $scan_enable_net
      } elseif {$sequential && $pin eq $scan_in_pin} {
        # the stitcher connects it
      } else {
        set level [expr {$pin in $tie_high_pins ? "hi" : "lo"}]
        set index [dict get $next $level]
        set tie [lindex [dict get $tie_cells $level] [expr {$index / $::env(TIE_FANOUT)}]]
        $iterm connect [lindex $tie 1]
        dict incr next $level
      }
    }
  }

  # rows around the point: the cells fill SPARE_ROWS rows, each centred at the point's x
  set index 0
  for {set k 0} {$k < [llength $block_rows]} {incr k} {
    if {[lindex $block_rows $k 0] <= $y} {
      set index $k
    }
  }
  set first [expr {max(0, $index - $::env(SPARE_ROWS) / 2)}]
  set row_list [lrange $block_rows $first [expr {$first + $::env(SPARE_ROWS) - 1}]]
  set row_number 0
  set filled 0
  set row_cells [dict create]
  foreach inst $cells {
    if {$filled + [[$inst getMaster] getWidth] > $island_width && $row_number < [llength $row_list] - 1} {
      incr row_number
      set filled 0
    }
    dict lappend row_cells $row_number $inst
    set filled [expr {$filled + [[$inst getMaster] getWidth]}]
  }
  dict for {row_number members} $row_cells {
    lassign [lindex $row_list $row_number] row_y row
    set total [tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]]
    set origin [[$row getBBox] xMin]
    set cx [expr {$origin + (int(($x - $total / 2 - $origin) / $site_width)) * $site_width}]
    foreach inst $members {
      $inst setOrient [$row getOrient]
      $inst setLocation $cx $row_y
      $inst setPlacementStatus PLACED
      set cx [expr {$cx + [[$inst getMaster] getWidth]}]
    }
  }
  puts $map [format "%s %.3f %.3f %.3f %.3f %.2f %.2f %s" $tag [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$gx / $dbu}] [expr {$gy / $dbu}] $share_at_grid $share [join [lmap inst $cells {$inst getName}] ,]]
  if {$x != $gx || $y != $gy} {
    utl::info FLW 706 [format "island %s moved %.2f um from its grid point (%.2f, %.2f) to (%.2f, %.2f):\
 hot spot share %.2f there, %.2f here" $tag [expr {hypot($x - $gx, $y - $gy) / $dbu}] [expr {$gx / $dbu}] \
      [expr {$gy / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $share_at_grid $share]
  }
  incr island
}
close $map
# supply pins first: a dont_touch cell's pins can't be connected any more
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
global_connect
utl::info FLW 707 "spare pool: $island islands, $created spare cells and $ties tie cells"

save_design 3_2_spares.odb
