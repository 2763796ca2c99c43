read_lef $::env(TECH_LEF)
read_lef $::env(LEF_VIEW)

set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend masters $master
    }
  }
}
if {[llength $masters] != 1} {
  utl::error FLW 721 "$::env(LEF_VIEW) holds [llength $masters] block macros, not one"
}
set master [lindex $masters 0]
set width [$master getWidth]
set height [$master getHeight]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# pitch: the block and its keep-out, rounded up to the step that keeps pins on the chip's tracks and rows
lassign $::env(ARRAY) arrangement count
if {$arrangement ni {column row} || ![string is integer -strict $count] || $count < 2} {
  utl::error FLW 722 "ARRAY is '$::env(ARRAY)': give column or row and a count of at least 2"
}
set keep_out [dbu $::env(ARRAY_KEEP_OUT)]
set step [dbu $::env(ARRAY_STEP)]
set size [expr {$arrangement eq "column" ? $height : $width}]
set pitch [expr {(($size + $keep_out + $step - 1) / $step) * $step}]
if {[info exists ::env(ARRAY_PITCH)] && $::env(ARRAY_PITCH) ne ""} {
  set pitch [dbu $::env(ARRAY_PITCH)]
}
utl::info FLW 723 "[$master getName] [um $width] x [um $height] um, $count in a $arrangement at a pitch of\
  [um $pitch] um (gap [um [expr {$pitch - $size}]] um, keep-out [um $keep_out] um, step [um $step] um)"

# the array, every instance unflipped, since each edge keeps its own pins
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip array]
set instances {}
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $top $master [$master getName]_$index]
  if {$arrangement eq "column"} {
    $inst setLocation 0 [expr {$index * $pitch}]
  } else {
    $inst setLocation [expr {$index * $pitch}] 0
  }
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  lappend instances $inst
}

# shapes of the macro: {layer x0 y0 x1 y1 kind name}, kind signal, supply or obstruction
set shapes {}
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind \
        [$mterm getName]]
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} continue
  lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction ""]
}

proc placed {inst shape} {
  lassign [$inst getLocation] x y
  lassign $shape layer x0 y0 x1 y1 kind name
  return [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}] $kind $name]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set faults 0
proc fault {text} {
  incr ::faults
  puts "  fault: $text"
}

if {$pitch % $step} {
  fault "the pitch of [um $pitch] um is no multiple of the step, so the instances sit differently on the chip's\
    tracks"
}

# no two instances overlap, and each pair is at least the keep-out apart
set apart 0
foreach a $instances {
  foreach b $instances {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set rect_a [list [$box_a xMin] [$box_a yMin] [$box_a xMax] [$box_a yMax]]
    set rect_b [list [$box_b xMin] [$box_b yMin] [$box_b xMax] [$box_b yMax]]
    if {[overlap $rect_a $rect_b]} {
      fault "[$a getName] and [$b getName] overlap"
      continue
    }
    set gap [expr {max([lindex $rect_b 0] - [lindex $rect_a 2], [lindex $rect_a 0] - [lindex $rect_b 2],
                       [lindex $rect_b 1] - [lindex $rect_a 3], [lindex $rect_a 1] - [lindex $rect_b 3])}]
    if {$gap < $keep_out} {
      fault "[$a getName] and [$b getName] are [um $gap] um apart, under the keep-out"
    } else {
      incr apart
    }
  }
}
puts "overlap    [expr {$count * ($count - 1) / 2}] pairs, $apart clear by the keep-out"

# each signal pin owns a strip in front of it, as wide as the pin and half the keep-out deep, since pins of
# two neighbours can face each other across the gap (clk and scan_en share one x). The strip must be
# free of every other instance's shapes on the pin's layer and of the strips of their pins.
set half [expr {$keep_out / 2}]
set strips {}
set pins 0
foreach inst $instances {
  lassign [$inst getLocation] left bottom
  set right [expr {$left + $width}]
  set top_edge [expr {$bottom + $height}]
  foreach shape $shapes {
    lassign [placed $inst $shape] layer x0 y0 x1 y1 kind name
    if {$kind ne "signal"} continue
    incr pins
    if {$x0 <= $left} {
      set strip [list [expr {$left - $half}] $y0 $left $y1]
    } elseif {$x1 >= $right} {
      set strip [list $right $y0 [expr {$right + $half}] $y1]
    } elseif {$y0 <= $bottom} {
      set strip [list $x0 [expr {$bottom - $half}] $x1 $bottom]
    } elseif {$y1 >= $top_edge} {
      set strip [list $x0 $top_edge $x1 [expr {$top_edge + $half}]]
    } else {
      fault "[$inst getName]/$name is inside the outline, on no edge"
      continue
    }
    lappend strips [list $inst $name $layer $strip]
  }
}
set reached 0
foreach entry $strips {
  lassign $entry inst name layer strip
  set blocked ""
  foreach other $instances {
    if {$other eq $inst} continue
    foreach shape $shapes {
      set placed_other [placed $other $shape]
      if {[lindex $placed_other 0] eq $layer && [overlap $strip [lrange $placed_other 1 4]]} {
        set blocked "[$other getName] [expr {[lindex $placed_other 5] eq "obstruction" ? "obstruction" :
          "pin [lindex $placed_other 6]"}]"
        break
      }
    }
    if {$blocked ne ""} break
  }
  if {$blocked eq ""} {
    foreach facing $strips {
      lassign $facing other other_name other_layer other_strip
      if {$other ne $inst && $other_layer eq $layer && [overlap $strip $other_strip]} {
        set blocked "the strip of [$other getName]/$other_name"
        break
      }
    }
  }
  if {$blocked ne ""} {
    fault "[$inst getName]/$name on $layer is covered by $blocked"
  } else {
    incr reached
  }
}
puts "pins       $reached of $pins signal pins reachable on their layer"

# supply straps line up: in a column every instance has its straps at the same x (vertical straps) or over
# the same x span (horizontal ones), in a row at the same y
set strap_layer $::env(ARRAY_STRAP_LAYER)
set reference ""
set straps 0
set line_up "in line"
foreach inst $instances {
  set found {}
  foreach shape $shapes {
    lassign [placed $inst $shape] layer x0 y0 x1 y1 kind name
    if {$kind ne "supply" || $layer ne $strap_layer} continue
    set direction [expr {$y1 - $y0 > $x1 - $x0 ? "vertical" : "horizontal"}]
    lappend found [expr {$arrangement eq "column" ? [list $name $direction $x0 $x1] : [list $name $direction $y0 $y1]}]
  }
  set found [lsort $found]
  if {![llength $found]} {
    fault "[$inst getName] has no supply pin on $strap_layer"
  } elseif {$reference eq ""} {
    set reference $found
    set straps [llength $found]
  } elseif {$found ne $reference} {
    set differ [llength [lmap strap $found {if {$strap in $reference} continue; set strap}]]
    set line_up "out of line"
    fault "[$inst getName]: $differ of its [llength $found] $strap_layer straps are out of line with\
      [[lindex $instances 0] getName]"
  }
}
# the chip feeds the straps from the layer above, which the block must leave free over them
set tech [$db getTech]
set above [$tech findRoutingLayer [expr {[[$tech findLayer $strap_layer] getRoutingLevel] + 1}]]
if {$above eq "NULL"} {
  fault "no routing layer above $strap_layer"
} else {
  foreach strap $shapes {
    if {[lindex $strap 5] ne "supply" || [lindex $strap 0] ne $strap_layer} continue
    foreach shape $shapes {
      if {[lindex $shape 0] eq [$above getName] && [overlap [lrange $strap 1 4] [lrange $shape 1 4]]} {
        fault "a [lindex $strap 6] strap is covered on [$above getName] by the block's own shapes"
        break
      }
    }
  }
}

set kinds [lsort -unique [lmap strap $reference {lindex $strap 1}]]
puts "straps     $straps $strap_layer straps ([join $kinds " and "]) on each instance, $line_up across the\
  $arrangement, fed from [expr {$above eq "NULL" ? "no layer" : [$above getName]}]"

if {$arrangement eq "column"} {
  set extent "[um $width] x [um [expr {($count - 1) * $pitch + $height}]]"
} else {
  set extent "[um [expr {($count - 1) * $pitch + $width}]] x [um $height]"
}
puts "$count instances at a pitch of [um $pitch] um, $extent um, $faults faults"
puts "ARRAY [expr {$faults ? "FAIL" : "PASS"}] $::env(LEF_VIEW)"
if {$faults} {
  exit 1
}
