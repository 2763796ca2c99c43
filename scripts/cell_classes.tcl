proc fail {message} {
  puts "FAIL cell_classes: $message"
  exit 1
}

foreach name {ODB LIBERTY_SLOW SYNTH_STAT CELLS_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SYNTH_STAT) {*}$::env(LIBERTY_SLOW)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

suppress_message STA 1212
foreach lib $::env(LIBERTY_SLOW) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# classes in report order
set classes {
  logic "scan flops" "plain flops" latches "clock gates" "tie cells" "spare pool"
  "port buffers" "placement buffers" "electrical repair" "setup repair" "hold buffers"
  "clock buffers" "clock balance buffers" "clock dummy loads" "clock gate drivers"
  "antenna diodes" taps endcaps decaps fillers
}
set fill_classes {decaps fillers}

# resizer and clock tree cells by the prefix of their leaf name; timing-driven global placement names its
# repair_design buffers place*, the clock tree script its balancing buffers clock_delay_*
set inserted_prefixes {
  input "port buffers"
  output "port buffers"
  place "placement buffers"
  wire "electrical repair"
  fanout "electrical repair"
  load_slew "electrical repair"
  eco_split_ "electrical repair"
  max_cap "electrical repair"
  max_length "electrical repair"
  rebuffer "setup repair"
  split "setup repair"
  clone "setup repair"
  hold "hold buffers"
}
set clock_prefixes {
  clkbuf_ "clock buffers"
  clkbuf_leaf_ "clock buffers"
  clkbuf_regs_ "clock buffers"
  delaybuf_ "clock buffers"
  clock_delay_ "clock balance buffers"
  clkload "clock dummy loads"
}
set scan_in_pins {SI SCD}
set scan_enable_pins {SE SCE}

# liberty function of each master, once
proc master_kind {master} {
  global master_kinds scan_in_pins
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    set kind none
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    set kind buffer
  } else {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      lappend roles [$arcs role]
    }
    set constant 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port function] in {0 1}} {
        set constant 1
      }
    }
    $ports finish
    if {$constant && ![llength $roles]} {
      set kind tie
    } elseif {"Reg Clk to Q" in $roles} {
      set kind "plain flop"
      foreach pin $scan_in_pins {
        if {[$cell find_liberty_port $pin] ne "NULL"} {
          set kind "scan flop"
        }
      }
    } elseif {"Latch En to Q" in $roles} {
      set kind latch
    } elseif {"setup" in $roles} {
      set kind "clock gate"
    } else {
      set kind logic
    }
  }
  set master_kinds($name) $kind
  return $kind
}

proc leaf_name {inst} {
  # hierarchy separators are bare slashes, escaped ones belong to a flat name
  set parts [regexp -all -inline {(?:[^/\\]|\\.)+} [$inst getName]]
  return [lindex $parts end]
}

proc prefix_class {leaf table} {
  global matched_prefix
  dict for {prefix class} $table {
    if {[regexp "^${prefix}\[0-9\]" $leaf]} {
      set matched_prefix $prefix
      return $class
    }
  }
  return ""
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  global inserted_prefixes clock_prefixes
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[string match ENDCAP* $type] || ($type eq "CORE_WELLTAP" && [string match PHY_EDGE_ROW* $name])} {
    return endcaps
  }
  switch -- $type {
    CORE_WELLTAP { return taps }
    CORE_ANTENNACELL { return "antenna diodes" }
    CORE_SPACER {
      if {[string match -nocase *decap* [$master getName]]} {
        return decaps
      }
      return fillers
    }
  }

  # the spare pool (flow/scripts/spares.tcl): its cells and tie cells, by name
  if {[string match spare_* $name]} {
    return "spare pool"
  }
  set kind [master_kind $master]
  set inserted [expr {[$inst getSourceType] eq "TIMING"}]
  set leaf [leaf_name $inst]
  switch -- $kind {
    none { return "" }
    tie { return "tie cells" }
    "scan flop" { return "scan flops" }
    "plain flop" { return "plain flops" }
    latch { return latches }
    "clock gate" { return "clock gates" }
  }
  if {$kind eq "buffer" && [on_clock_net $inst]} {
    if {[string match clock_split_* $leaf]} {
      return "clock buffers"
    }
    if {!$inserted} {
      return "clock gate drivers"
    }
    return [prefix_class $leaf $clock_prefixes]
  }
  if {$inserted} {
    return [prefix_class $leaf $inserted_prefixes]
  }
  return logic
}

# every instance in exactly one class
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set unclassified {}
set unplaced {}
set prefixes {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set matched_prefix ""
  set class [classify $inst]
  if {$class eq ""} {
    lappend unclassified $inst
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set classes_of($inst) $class
  if {$matched_prefix ne ""} {
    dict incr prefixes "$class: $matched_prefix*"
  }
  if {$class eq "hold buffers"} {
    lappend hold_buffers $inst
  }
}

# table and CSV
set cell_area 0.0
set total 0
foreach class $classes {
  incr total $count($class)
  if {$class ni $fill_classes} {
    set cell_area [expr {$cell_area + $area($class)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set csv [open $::env(CELLS_CSV) w]
puts $csv "class,count,area_um2,share_percent"
puts [format "%-22s %8s %14s %7s" class count "area um2" share]
foreach class $classes {
  if {$class in $fill_classes} {
    set share -
  } else {
    set share [format %.2f [expr {100.0 * $area($class) / $cell_area}]]
  }
  puts [format "%-22s %8d %14.3f %7s" $class $count($class) $area($class) $share]
  puts $csv [format "%s,%d,%.3f,%s" $class $count($class) $area($class) [string map {- ""} $share]]
}
close $csv
puts [format "%-22s %8d %14.3f" total $total [expr {$cell_area + $area(decaps) + $area(fillers)}]]
puts [format "share: of the %.3f um2 of cells without decaps and fillers, %.1f%% of the %.3f um2 core" \
  $cell_area [expr {100.0 * $cell_area / $core_area}] $core_area]

puts "\ninserted cells by name prefix"
foreach {key number} [lsort -stride 2 -index 0 $prefixes] {
  puts [format "  %-40s %6d" $key $number]
}

if {[llength $unclassified]} {
  foreach inst [lrange $unclassified 0 19] {
    puts "  unclassified [$inst getName] ([[$inst getMaster] getName], [$inst getSourceType])"
  }
  fail "[llength $unclassified] instances fall in no class"
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed, the first [lindex $unplaced 0]"
}

# synthesized cells against those placed from synthesis: ABC's buffers are removed and the tie cells
# rebuilt one per load, every other cell must still be there
set stat [open $::env(SYNTH_STAT)]
set lines [split [read $stat] \n]
close $stat
set start [lsearch -regexp $lines {=== design hierarchy ===}]
if {$start < 0} {
  fail "no design hierarchy in $::env(SYNTH_STAT)"
}
set synthesized ""
set synthesized_other 0
set synthesized_buffers 0
set synthesized_ties 0
foreach line [lrange $lines $start end] {
  if {$synthesized eq ""} {
    regexp {^\s*([0-9]+)\s+\S+\s+cells$} $line -> synthesized
    continue
  }
  if {[string trim $line] eq ""} break
  if {![regexp {^\s*([0-9]+)\s+\S+\s+(\S+)$} $line -> number cell]} {
    fail "unparsed line in $::env(SYNTH_STAT): $line"
  }
  if {[string match {*$*} $cell] || $cell eq "submodules"} continue
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "synthesized cell $cell has no master"
  }
  set kind [master_kind $master]
  if {$kind eq "buffer" && [[sta::find_liberty_cell $cell] is_buffer]} {
    incr synthesized_buffers $number
  } elseif {$kind eq "tie"} {
    incr synthesized_ties $number
  } else {
    incr synthesized_other $number
  }
}
if {$synthesized eq ""} {
  fail "no cell count in $::env(SYNTH_STAT)"
}
if {$synthesized_other + $synthesized_buffers + $synthesized_ties != $synthesized} {
  fail "the cells listed in $::env(SYNTH_STAT) do not add up to $synthesized"
}
set placed_other 0
set placed_buffers 0
foreach inst [array names classes_of] {
  if {$classes_of($inst) ni {logic "scan flops" "plain flops" latches "clock gates" "clock gate drivers"}} continue
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {[$cell is_buffer]} {
    incr placed_buffers
  } else {
    incr placed_other
  }
}
puts [format "\nsynthesis: %d cells, %d of them buffers and %d tie cells; placed from synthesis: %d of the other %d, and %d buffers" \
  $synthesized $synthesized_buffers $synthesized_ties $placed_other $synthesized_other $placed_buffers]
if {$placed_other != $synthesized_other} {
  fail "$placed_other cells placed from synthesis (logic, flops, latches, clock gates), $synthesized_other synthesized"
}

# hold buffers by the pins that they end on, through any further inserted buffers
proc endpoint_kind {class pin} {
  global scan_in_pins scan_enable_pins
  if {$class eq "clock gates"} {
    return "clock gate $pin"
  } elseif {$class ni {"scan flops" "plain flops" latches}} {
    return "$class input"
  } elseif {$pin in $scan_in_pins} {
    return "flop scan input"
  } elseif {$pin in $scan_enable_pins} {
    return "flop scan enable"
  } elseif {$pin eq "D"} {
    return "flop data input"
  }
  return "flop $pin"
}

proc endpoints {inst} {
  global classes_of
  set found {}
  set visited {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend found [list "output port" [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set class $classes_of($next)
        if {$class in {"hold buffers" "setup repair" "electrical repair" "placement buffers" "port buffers"}
            && [master_kind [$next getMaster]] eq "buffer"} {
          if {![dict exists $visited $next]} {
            dict set visited $next 1
            lappend queue $next
          }
        } else {
          set pin [[$load getMTerm] getName]
          lappend found [list [endpoint_kind $class $pin] "[$next getName]/$pin"]
        }
      }
    }
  }
  return $found
}

set by_kind {}
set pins_by_kind {}
foreach inst $hold_buffers {
  set kinds {}
  foreach endpoint [endpoints $inst] {
    lassign $endpoint kind pin
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    dict set pins_by_kind $kind $pin 1
  }
  if {![llength $kinds]} {
    set kinds {"no load"}
  }
  dict incr by_kind [join [lsort $kinds] " + "]
}
puts "\nhold buffers: [llength $hold_buffers]"
puts [format "  %-44s %8s" "endpoints reached" buffers]
dict for {kind number} $by_kind {
  puts [format "  %-44s %8d" $kind $number]
}
puts [format "  %-44s %8s" "endpoint pins behind hold buffers" pins]
dict for {kind pins} $pins_by_kind {
  puts [format "  %-44s %8d" $kind [dict size $pins]]
}

# scan links between neighbours on the same clock gate and across two, with and without hold buffers
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc clock_source {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set source [driver $iterm]
      while {$source ne "NULL" && [string match "clock*" $::classes_of($source)] && $::classes_of($source) ne "clock gates"} {
        set source [driver [input_of $source]]
      }
      return $source
    }
  }
  return NULL
}

set links {}
foreach inst [array names classes_of] {
  if {$classes_of($inst) ne "scan flops"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $scan_in_pins} continue
    set holds 0
    set source [driver $iterm]
    while {$source ne "NULL" && [master_kind [$source getMaster]] eq "buffer" && [$source getSourceType] eq "TIMING"} {
      if {$classes_of($source) eq "hold buffers"} {
        incr holds
      }
      set source [driver [input_of $source]]
    }
    if {$source eq "NULL" || $classes_of($source) ne "scan flops"} continue
    set gates [expr {[clock_source $source] eq [clock_source $inst] ? "same clock gate" : "two clock gates"}]
    dict incr links "$gates [expr {$holds ? "with" : "without"}]"
  }
}
puts [format "\n  %-44s %8s %8s" "scan links from flop to flop" "hold" "no hold"]
foreach gates {"same clock gate" "two clock gates"} {
  puts [format "  %-44s %8d %8d" $gates [expr {[dict exists $links "$gates with"] ? [dict get $links "$gates with"] : 0}] \
    [expr {[dict exists $links "$gates without"] ? [dict get $links "$gates without"] : 0}]]
}

# cell outlines and classes for the unit picture
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  proc microns {rect} {
    global dbu
    return [format "%.4f %.4f %.4f %.4f" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
      { expr {double($value) / $dbu} }]]
  }
  set dump [open $::env(INSTANCES) w]
  puts $dump "die [microns [$block getDieArea]]"
  puts $dump "core [microns $core]"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $dump "pin [microns $box] [$bterm getName]"
      }
    }
  }
  foreach inst [array names classes_of] {
    puts $dump "cell [microns [$inst getBBox]] [string map {" " _} $classes_of($inst)] [$inst getName]"
  }
  close $dump
}
