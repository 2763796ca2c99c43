# The bypass change on the spare pool of release 1.3's routed database: spares connected, no cell placed,
# moved, removed or resized, and only the changed nets routed, on the lowest layers.
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl
set ::clock_tree_built 1
set ::env(TIMING_CORNER) "slow typical fast"
set build_dir $::env(BUILD_DIR)
set ::env(BUILD_DIR) [file dirname $::env(BYPASS_START)]
load_design [file tail $::env(BYPASS_START)]
set ::env(BUILD_DIR) $build_dir
release_scan_enable_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sign-off's capacitance scale of each corner on the start database's extraction
proc read_corner_parasitics {spef} {
  foreach corner [sta::scenes] {
    set scaled $::env(BUILD_DIR)/[file rootname [file tail $spef]]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $::env(CAPACITANCE_SCALE_$corner)}] $unit"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      utl::error FLW 801 "$spef has no *C_UNIT line to scale"
    }
    read_spef -corner $corner $scaled
  }
}

# names of the database keep escaped brackets; recipes and patterns are written without them
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc name_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] [plain $name]]
}

proc find_instances {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[name_match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 802 "no cell matches $pattern"
  }
  return $found
}

# registers only: a kit's tie cells take the name of the flop that they were split from
proc find_flops {block pattern} {
  set flops {}
  foreach inst [find_instances $block $pattern] {
    if {[$inst findITerm D] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    utl::error FLW 831 "no register matches $pattern"
  }
  return $flops
}

proc find_net {block name} {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 803 "no net $name"
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  global dbu
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

proc data_pin {flop} {
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return $iterm
    }
  }
  utl::error FLW 804 "[$flop getName] has no D pin"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 805 "[$inst getName] has no output"
}

proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $names]
}

# wiring layers of a net: metal layers of its wires and both metals of its vias
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# timing at the start database's extraction, read before the spares are chosen
read_corner_parasitics $::env(BYPASS_SPEF)
report_stage "7_bypass before"

source $::env(BYPASS_RECIPE)

proc endpoint_slacks {label flops} {
  foreach flop $flops {
    set pin [get_pins [$flop getName]/D]
    utl::info FLW 806 "$label [plain [$flop getName]]/D: setup slack [get_property $pin slack_max],\
      hold slack [get_property $pin slack_min] (worst corner)"
  }
}

# the registers whose data the change gates
set split_flops {}
dict for {group spec} $bypass_groups {
  foreach gate [dict get $spec gates] {
    set target [lindex $gate 3]
    if {[lindex $target 0] eq "drive"} {
      lappend split_flops [lindex [find_flops $block [lindex $target 1]] 0]
    } elseif {$target ne ""} {
      lappend split_flops {*}[find_flops $block $target]
    }
  }
}
endpoint_slacks "before" $split_flops

# the reset tree, with the polarity of each net
proc reset_tree {block} {
  set queue [list [list [find_net $block reset] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp -nocase {^(BUF|INV|HB|sg13g2_buf|sg13g2_inv)} $master]} {
        continue
      }
      set output [output_pin $inst]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {[regexp -nocase {inv} $master] ? 1 - $polarity : $polarity}]]
      }
    }
  }
  return [dict values $seen]
}
set reset_nets [reset_tree $block]

# a spare serves only if the tie nets that its moved pins leave are wired on the change's layers, since such
# a net is routed again whole
proc spare_movable {inst pins} {
  foreach pattern $::bypass_avoid {
    if {[string match $pattern [$inst getName]]} {
      utl::info FLW 833 "[$inst getName] is passed over, as the recipe asks"
      return 0
    }
  }
  foreach {pin signal} $pins {
    if {[lindex $signal 0] eq "tie"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach layer [net_layers $net] {
      if {[lsearch -exact $::env(BYPASS_LAYERS) $layer] < 0} {
        utl::info FLW 830 "[$inst getName]/$pin: its tie net [$net getName] is wired on $layer, the spare is passed over"
        return 0
      }
    }
  }
  return 1
}

# spare islands: free cells by kind, and the islands' centres
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind index] || [string match tie* $kind]} {
    continue
  }
  dict lappend islands $island [list $kind $inst]
}
set island_centres {}
dict for {island cells} $islands {
  set x 0
  set y 0
  foreach cell $cells {
    lassign [location [lindex $cell 1]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set island_centres $island [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# each group's gates, one for each register that a gate splits, from the nearest island with the kinds free
set used {}
set gates {}
dict for {group spec} $bypass_groups {
  set anchor_x 0
  set anchor_y 0
  set anchors {}
  foreach pattern [dict get $spec anchors] {
    lappend anchors {*}[find_instances $block $pattern]
  }
  foreach inst $anchors {
    lassign [location $inst] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
  }
  set anchor [list [expr {$anchor_x / [llength $anchors]}] [expr {$anchor_y / [llength $anchors]}]]

  set expanded {}
  set needed {}
  foreach gate [dict get $spec gates] {
    lassign $gate name kind pins pattern
    if {$pattern eq ""} {
      lappend expanded [list $name $kind $pins {} {}]
      dict incr needed $kind
      continue
    }
    if {[lindex $pattern 0] eq "drive"} {
      lappend expanded [list $name $kind $pins [lindex [find_flops $block [lindex $pattern 1]] 0] drive]
      dict incr needed $kind
      continue
    }
    set index 0
    foreach flop [find_flops $block $pattern] {
      lappend expanded [list [expr {$index ? "${name}_$index" : $name}] $kind $pins $flop split]
      dict incr needed $kind
      incr index
    }
  }

  set choice {}
  set order {}
  dict for {island centre} $island_centres {
    lappend order [list $island [distance $centre $anchor]]
  }
  foreach item [lsort -integer -index 1 $order] {
    set island [lindex $item 0]
    set taken {}
    set picks {}
    foreach gate $expanded {
      lassign $gate name kind pins flop
      set pick ""
      foreach cell [dict get $islands $island] {
        lassign $cell cell_kind inst
        if {$cell_kind eq $kind && ![dict exists $used [$inst getName]] && ![dict exists $taken [$inst getName]]
            && [spare_movable $inst $pins]} {
          set pick $inst
          break
        }
      }
      if {$pick eq ""} {
        break
      }
      dict set taken [$pick getName] 1
      lappend picks $pick
    }
    if {[llength $picks] == [llength $expanded]} {
      set choice $island
      break
    }
  }
  if {$choice eq ""} {
    utl::error FLW 807 "no island has the spares of group $group free: $needed"
  }
  utl::info FLW 808 "group $group: island $choice at [um [dict get $island_centres $choice]],\
    [format %.1f [expr {[distance [dict get $island_centres $choice] $anchor] / double($dbu)}]] um from its anchor\
    at [um $anchor]"
  foreach gate $expanded spare $picks {
    lassign $gate name kind pins flop mode
    dict set used [$spare getName] 1
    dict set gates $name [list $spare $kind $pins $flop $group $mode]
    utl::info FLW 809 "spare [$spare getName] ([[$spare getMaster] getName]) of island $choice is $name\
      [expr {$mode eq "split" ? "ahead of [plain [$flop getName]]/D" : $mode eq "drive" ?
        "driving the data net of [plain [$flop getName]] in place of its driver" : ""}]"
  }
}

# the change: pins and nets as they stand, then the connections
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [pin_names $net]
}
set untouched_before [wire_signatures $block]

set flop [lindex [dict get $gates bypass] 0]
set flop_net [[$flop findITerm $bypass_flop_output] getNet]
set data_nets {}
foreach flop_split $split_flops {
  dict set data_nets [$flop_split getName] [[data_pin $flop_split] getNet]
}

# a gate that drives a register's data net takes that net over from its driver, which moves to a net of its own
set source_nets {}
foreach name [dict keys $gates] {
  lassign [dict get $gates $name] spare kind pins gate_flop group mode
  $spare setDoNotTouch 0
  if {$kind ne "flop"} {
    set output [output_pin $spare]
    if {[$output getNet] ne "NULL"} {
      utl::error FLW 810 "spare [$spare getName] drives a net"
    }
    if {$mode eq "drive"} {
      set net [dict get $data_nets [$gate_flop getName]]
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1} {
        utl::error FLW 834 "[plain [$net getName]] has [llength $drivers] drivers"
      }
      set source [odb::dbNet_create $block bypass_${name}_source]
      [lindex $drivers 0] disconnect
      [lindex $drivers 0] connect $source
      dict set source_nets $name $source
      utl::info FLW 835 "[plain [[[lindex $drivers 0] getInst] getName]] moves from [plain [$net getName]] to\
        bypass_${name}_source"
    } else {
      set net [odb::dbNet_create $block bypass_$name]
    }
    $output connect $net
    dict set gate_nets $name $net
  }
}

proc signal_net {signal gate_name gate_flop gate_island} {
  upvar #0 block block gate_nets gate_nets flop_net flop_net data_nets data_nets reset_nets reset_nets \
    island_centres island_centres source_nets source_nets
  lassign $signal kind value
  switch $kind {
    net { return [find_net $block $value] }
    gate { return [dict get $gate_nets $value] }
    flop { return $flop_net }
    source { return [dict get $source_nets $gate_name] }
    d {
      if {$value eq ""} {
        return [dict get $data_nets [$gate_flop getName]]
      }
      set flops [find_flops $block $value]
      return [dict get $data_nets [[lindex $flops 0] getName]]
    }
    reset {
      set best {}
      foreach item $reset_nets {
        lassign $item net polarity
        if {$polarity != $value || ($::bypass_max_fanout && [net_loads $net] >= $::bypass_max_fanout)} continue
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] ok x y
          set gap [distance [list $x $y] [dict get $island_centres $gate_island]]
          if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 811 "no reset net of polarity $value"
      }
      return [lindex $best 0]
    }
  }
  utl::error FLW 812 "unknown signal $signal"
}

set island_of {}
dict for {name gate} $gates {
  lassign $gate spare kind pins gate_flop group mode
  regexp {^spare_(\d+)_} [$spare getName] -> island
  foreach {pin signal} $pins {
    if {[lindex $signal 0] eq "tie"} {
      continue
    }
    set net [signal_net $signal $name $gate_flop $island]
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 813 "[$spare getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 814 "[$spare getName]/$pin ($name) on [plain [$net getName]]"
  }
  if {$mode eq "split"} {
    set iterm [data_pin $gate_flop]
    $iterm disconnect
    $iterm connect [dict get $gate_nets $name]
    utl::info FLW 815 "[plain [$gate_flop getName]]/D on bypass_$name"
  }
}
set listing [open $::env(BUILD_DIR)/7_bypass_spares.txt w]
dict for {name gate} $gates {
  puts $listing [[lindex $gate 0] getName]
}
close $listing

# gates stay dont_touch as in the pool; the flop stays free for the tree builder and the stitcher
dict for {name gate} $gates {
  if {[lindex $gate 1] ne "flop"} {
    [lindex $gate 0] setDoNotTouch 1
  }
}

# nets that lost a pin, and new nets, are routed whole; nets that only gained pins keep their wires and get a branch
# from their existing pin nearest the new ones
set allowed $::env(BYPASS_LAYERS)
set full {}
set tapped {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [pin_names $net]
  if {![dict exists $start_pins $name]} {
    lappend full $net
    continue
  }
  set before [dict get $start_pins $name]
  if {$pins eq $before} {
    continue
  }
  set lost 0
  foreach pin $before {
    if {[lsearch -exact $pins $pin] < 0} {
      set lost 1
    }
  }
  if {$lost} {
    foreach layer [net_layers $net] {
      if {[lsearch -exact $allowed $layer] < 0} {
        utl::error FLW 816 "[plain $name] loses a pin and is wired on $layer, above the layers of the change"
      }
    }
    lappend full $net
  } else {
    set new {}
    foreach pin $pins {
      if {[lsearch -exact $before $pin] < 0} {
        lappend new $pin
      }
    }
    lappend tapped [list $net $new $before]
  }
}

# each tapped net's existing pins, nearest the new ones first: the branch starts at the first, and moves to the
# next when the router's checker finds the net shorting itself there (a branch via beside the net's own via on
# a pin with a single access point, seen on IHP)
set branch 0
set branches {}
set tap_pins {}
set tap_choice {}
set tap_new {}
foreach item $tapped {
  lassign $item net new before
  set x 0
  set y 0
  foreach pin $new {
    lassign [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set centre [list [expr {$x / [llength $new]}] [expr {$y / [llength $new]}]]
  set candidates {}
  foreach pin $before {
    lassign [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getAvgXY] ok px py
    lappend candidates [list $pin [distance [list $px $py] $centre]]
  }
  set name bypass_branch_$branch
  incr branch
  dict set branches $name $net
  dict set tap_pins $name [lmap candidate [lsort -integer -index 1 $candidates] {lindex $candidate 0}]
  dict set tap_choice $name 0
  dict set tap_new $name $new
}

# the kit's fanout limit holds for every net that gains a pin
if {$bypass_max_fanout} {
  foreach item $tapped {
    set net [lindex $item 0]
    if {[net_loads $net] > $bypass_max_fanout} {
      utl::error FLW 836 "[plain [$net getName]] has [net_loads $net] loads, over the kit's fanout limit of\
        $bypass_max_fanout"
    }
  }
}

set plan_file $::env(BUILD_DIR)/7_bypass_plan.txt
proc write_plan {} {
  upvar #0 plan_file plan_file full full branches branches tap_pins tap_pins tap_choice tap_choice tap_new tap_new
  set plan [open $plan_file w]
  foreach net $full {
    puts $plan [list full [$net getName]]
  }
  dict for {name net} $branches {
    set pin [lindex [dict get $tap_pins $name] [dict get $tap_choice $name]]
    puts $plan [concat [list tap [$net getName] $name] $pin {*}[dict get $tap_new $name]]
    utl::info FLW 818 "[plain [$net getName]] keeps its wires on [net_layers $net]: branch from\
      [plain [join $pin /]] to [llength [dict get $tap_new $name]] new pins"
  }
  close $plan
}
foreach net $full {
  utl::info FLW 817 "[plain [$net getName]] routed whole: [llength [$net getITerms]] pins, wired before on\
    [expr {[dict exists $start_pins [$net getName]] ? [net_layers $net] : "nothing (new)"}]"
}
write_plan

# the routed nets' wiring from the DEF: paths of layer, points, vias and patches
proc def_routes {def names} {
  set file [open $def]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set text [string range $text $start [string first "\nEND NETS" $text $start]]
  set routes {}
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-" || [lsearch -exact $names [lindex $tokens 1]] < 0} {
      continue
    }
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 0} {
      utl::error FLW 820 "[lindex $tokens 1] has no wiring in $def"
    }
    dict set routes [lindex $tokens 1] [lrange $tokens [expr {$at + 1}] end]
  }
  foreach name $names {
    if {![dict exists $routes $name]} {
      utl::error FLW 821 "$name is missing from $def"
    }
  }
  return $routes
}

proc encode_route {block encoder tokens} {
  set tech [ord::get_db_tech]
  set layers {}
  set x ""
  set y ""
  set index 0
  set count [llength $tokens]
  set first 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      break
    }
    if {$first || $token eq "NEW"} {
      if {!$first} {
        incr index
        set token [lindex $tokens $index]
      }
      set first 0
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        utl::error FLW 822 "unknown layer $token in a routed net"
      }
      $encoder newPath $layer ROUTED
      lappend layers $token
      incr index
      continue
    }
    if {$token eq "("} {
      set close [lsearch -exact -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      lassign $values px py ext
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      # three integers take the extension's form: the property's form wants an unsigned type that Tcl doesn't give
      if {$ext ne ""} {
        $encoder addPoint $x $y $ext
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$close + 1}]
      continue
    }
    if {$token eq "TAPER"} {
      incr index
      continue
    }
    if {$token eq "RECT"} {
      set close [lsearch -exact -start $index $tokens ")"]
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
      continue
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        utl::error FLW 823 "unknown token $token in a routed net"
      }
      $encoder addVia $via
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    }
    incr index
  }
  return $layers
}

# cut shapes of a via placed at a point
proc via_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      lappend cuts [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $cuts
}

proc find_any_via {block name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  return $via
}

# the cuts of a route as the DEF gives it
proc route_cuts {block tokens} {
  set cuts {}
  set x ""
  set y ""
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]] px py
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
    } elseif {$token eq "RECT"} {
      incr index 5
    } elseif {![regexp {^[-0-9*()]} $token] && $token ni {NEW TAPER +} && $x ne ""} {
      set via [find_any_via $block $token]
      if {$via ne "NULL"} {
        lappend cuts {*}[via_cuts $via $x $y]
      }
    }
  }
  return $cuts
}

# A branch that starts at a pin with a single access point lands its via beside the net's own via there, and the
# two cuts overlap (IHP). Such a path, a lone via at a point, is left out: the branch's wire above lies on the
# net's own via.
proc drop_shared_vias {block tokens cuts} {
  set paths {}
  set path {}
  foreach token $tokens {
    if {$token eq "NEW"} {
      lappend paths $path
      set path {}
    } else {
      lappend path $token
    }
  }
  lappend paths $path
  set kept {}
  set dropped 0
  foreach path $paths {
    set drop 0
    if {[llength $path] == 6 && [lindex $path 1] eq "(" && [lindex $path 4] eq ")"} {
      set via [find_any_via $block [lindex $path 5]]
      if {$via ne "NULL"} {
        foreach cut [via_cuts $via [lindex $path 2] [lindex $path 3]] {
          lassign $cut layer x1 y1 x2 y2
          foreach other $cuts {
            lassign $other other_layer ox1 oy1 ox2 oy2
            if {$layer eq $other_layer && $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
              set drop 1
            }
          }
        }
      }
    }
    if {$drop} {
      incr dropped
    } else {
      if {[llength $kept]} {
        lappend kept NEW
      }
      lappend kept {*}$path
    }
  }
  return [list $kept $dropped]
}

# the route, in a session of its own, then the router's checker run afresh on the spliced layout over the
# change: a marker on the change's nets in either is blocked on its layer and the change is routed again, up to
# three times. The checker finds corner spacing to held wires that the route itself passes (two M2 faults
# beside a clock trunk and a tapped net in the first ASAP7 trial).
set def_in $::env(BUILD_DIR)/7_bypass_edit.def
set def_out $::env(BUILD_DIR)/7_bypass_routed.def
set report $::env(BUILD_DIR)/7_bypass_drt.rpt
set blocks_file $::env(BUILD_DIR)/7_bypass_blocks.txt
write_def $def_in
close [open $blocks_file w]

set branch_parents {}
dict for {name net} $branches {
  dict set branch_parents $name [$net getName]
}
set full_names {}
foreach net $full {
  lappend full_names [$net getName]
}
set tapped_names [dict values $branch_parents]
set original_routes [def_routes $def_in $tapped_names]
set ours [concat $full_names $tapped_names [dict keys $branches]]

# markers of a report: layer, box in um and the nets, leaving out those between a branch and the net it joins
proc report_faults {report ours branch_parents} {
  set faults {}
  set same_net 0
  set count 0
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      set sources [lmap source [regexp -all -inline {\S+} $text] {regsub {^net:} $source {}}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      incr count
      lassign $sources first second
      if {[llength $sources] == 2 && (([dict exists $branch_parents $first] && [dict get $branch_parents $first] eq $second)
          || ([dict exists $branch_parents $second] && [dict get $branch_parents $second] eq $first))} {
        incr same_net
        continue
      }
      set mine 0
      foreach source $sources {
        if {[lsearch -exact $ours $source] >= 0} {
          set mine 1
        }
      }
      if {$mine} {
        lappend faults [list $layer $x1 $y1 $x2 $y2 $sources]
      }
    }
  }
  close $file
  if {$count != [router_markers $report]} {
    utl::error FLW 832 "unparsed markers in $report"
  }
  return [list $faults $same_net]
}

# the box of the change for the checker: its nets' pins, ten rows around
set box {}
foreach net $full {
  set bbox [$net getTermBBox]
  lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
foreach item $tapped {
  lassign $item net new before
  foreach pin $new {
    set bbox [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
set margin [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set check_box [list [expr {[tcl::mathfunc::min {*}[lmap rect $box {lindex $rect 0}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap rect $box {lindex $rect 1}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap rect $box {lindex $rect 2}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap rect $box {lindex $rect 3}]] + $margin}]]
utl::info FLW 871 "the checker reads the change's box [um [lrange $check_box 0 1]] to [um [lrange $check_box 2 3]]"

set encoder [odb::dbWireEncoder]
set bloat [expr {round(0.02 * $dbu)}]
for {set round 0} {1} {incr round} {
  file delete -force $def_out $report
  exec env BYPASS_ROUTE_ITERATIONS=$bypass_route_iterations BYPASS_DEF_IN=$def_in BYPASS_DEF_OUT=$def_out \
    BYPASS_PLAN=$plan_file BYPASS_DRT_REPORT=$report BYPASS_BLOCKS=$blocks_file \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/scripts/bypass_route.tcl \
    > $::env(BUILD_DIR)/7_bypass_route_$round.log 2>@ stderr
  lassign [report_faults $report $ours $branch_parents] faults same_net
  utl::info FLW 819 "round $round: the route of the change left [llength $faults] violations on its nets\
    ($same_net between a branch and the net it joins)[expr {[llength $faults] ? ": [lmap fault $faults {lindex $fault 5}]" : ""}]"

  # the wiring of the change: nets routed whole replaced, tapped nets as saved with their branch appended
  if {![llength $faults]} {
    set routes [def_routes $def_out [concat $full_names [dict keys $branches]]]
    set wired_layers {}
    foreach net $full {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      lappend wired_layers {*}[encode_route $block $encoder [dict get $routes [$net getName]]]
      $encoder end
    }
    dict for {name net} $branches {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      encode_route $block $encoder [dict get $original_routes [$net getName]]
      $encoder end
      lassign [drop_shared_vias $block [dict get $routes $name] \
        [route_cuts $block [dict get $original_routes [$net getName]]]] branch_tokens dropped
      if {$dropped} {
        utl::info FLW 874 "$name: $dropped vias on [plain [$net getName]]'s own vias left out"
      }
      $encoder append [$net getWire]
      lappend wired_layers {*}[encode_route $block $encoder $branch_tokens]
      $encoder end
    }

    set check_db $::env(BUILD_DIR)/7_bypass_check.odb
    set check_report $::env(BUILD_DIR)/7_bypass_check_$round.rpt
    write_db $check_db
    file delete -force $check_report
    exec env BYPASS_CHECK_DB=$check_db BYPASS_CHECK_REPORT=$check_report BYPASS_CHECK_BOX=$check_box \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/flow/scripts/bypass_check.tcl \
      > $::env(BUILD_DIR)/7_bypass_check_$round.log 2>@ stderr
    file delete $check_db
    lassign [report_faults $check_report $ours $branch_parents] faults same_net
    utl::info FLW 870 "round $round: the router's checker finds [llength $faults] markers on the change's nets\
      [expr {[llength $faults] ? ": [lmap fault $faults {lindex $fault 5}]" : ""}]"
    if {![llength $faults]} {
      break
    }
  }
  if {$round >= 3} {
    utl::error FLW 869 "the change still breaks [llength $faults] rules after $round rounds"
  }
  dict for {name net} $branches {
    foreach fault $faults {
      if {[lindex $fault 5] eq [list [$net getName]]} {
        if {[dict get $tap_choice $name] + 1 >= [llength [dict get $tap_pins $name]]} {
          utl::error FLW 872 "[plain [$net getName]] shorts itself at every pin that a branch can start from"
        }
        dict incr tap_choice $name
        utl::info FLW 873 "[plain [$net getName]] shorts itself at its branch, which moves to the next pin"
        break
      }
    }
  }
  write_plan
  set blocks [open $blocks_file a]
  foreach fault $faults {
    lassign $fault layer x1 y1 x2 y2
    if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} {
      continue
    }
    puts $blocks [list $layer [expr {round($x1 * $dbu) - $bloat}] [expr {round($y1 * $dbu) - $bloat}] \
      [expr {round($x2 * $dbu) + $bloat}] [expr {round($y2 * $dbu) + $bloat}]]
  }
  close $blocks
}

set wired_layers [lsort -unique $wired_layers]
foreach layer $wired_layers {
  if {[lsearch -exact $allowed $layer] < 0} {
    utl::error FLW 824 "the change is wired on $layer, outside $allowed"
  }
}
utl::info FLW 825 "the change is wired on $wired_layers: [llength $full] nets routed whole, [dict size $branches]\
  branches on nets that keep their wires, after [expr {$round + 1}] rounds"

# every other net keeps its wires exactly; the tapped nets keep theirs and gain the branch
set changed {}
foreach net $full {
  dict set changed [$net getName] 1
}
set kept 0
foreach item $tapped {
  set net [lindex $item 0]
  dict set changed [$net getName] 1
  if {![dict exists $untouched_before [$net getName]]} {
    continue
  }
  set now [wire_geometry [$net getWire]]
  foreach shape [dict get $untouched_before [$net getName]] {
    if {[lsearch -exact -sorted $now $shape] < 0} {
      utl::error FLW 826 "[plain [$net getName]] lost a wire of its own: $shape"
    }
  }
  incr kept
}
set moved {}
set untouched 0
dict for {name signature} $untouched_before {
  if {[dict exists $changed $name]} {
    continue
  }
  incr untouched
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_geometry $wire] ne $signature} {
    lappend moved $name
  }
}
utl::info FLW 827 "[llength $moved] of $untouched untouched nets have other wires after the change\
  [lrange $moved 0 9]; $kept tapped nets keep every wire of their own"
if {[llength $moved]} {
  utl::error FLW 828 "the change moved wires of untouched nets"
}

global_connect
check_placement
save_design 7_bypass.odb

# netlist, constraints, the layout for the stream-out and the extraction, as the final stage writes them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/7_bypass.v
write_sdc -no_timestamp $::env(BUILD_DIR)/7_bypass.sdc
file mkdir $::env(BUILD_DIR)/stream
write_def $::env(BUILD_DIR)/stream/7_bypass.def

exec env ODB=$::env(BUILD_DIR)/7_bypass.odb SPEF=$::env(BUILD_DIR)/7_bypass.spef EXTRACTION_RULES=$::env(RCX_RULES) \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(PROJECT_ROOT)/scripts/extract_spef.tcl \
  > $::env(BUILD_DIR)/7_bypass_extract.log 2>@ stderr
read_corner_parasitics $::env(BUILD_DIR)/7_bypass.spef
report_stage "7_bypass after"
endpoint_slacks "after" $split_flops
