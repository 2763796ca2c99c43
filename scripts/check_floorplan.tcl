set targets [dict get {
  asap7 {utilization 62 horizontal M4 vertical M5 top M6 supply M6 chains 8}
  ihp {utilization 62 horizontal Metal3 vertical Metal2 top Metal5 supply TopMetal1 chains 8}
} $::env(KIT)]
set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# outline of the floorplan as sized, before any repair
set placed $::env(ODB)
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan [file join [file dirname $placed] 2_2_floorplan.odb]
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100 * $used / $core_area}]

# the placed design
odb::dbDatabase_destroy $floorplan
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the spare pool, which the floorplan database does not hold: the spare_* cells and every tie cell that drives
# one of their inputs, from the placed database; the utilization at the outline counts it
set pool_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match $::env(TIE_CELLS) [[$inst getMaster] getName]]} {
    lappend pool_cells $inst
  }
}
set pool_ties [dict create]
foreach inst $pool_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match $::env(TIE_CELLS) [[[$driver getInst] getMaster] getName]]} {
        dict set pool_ties [$driver getInst] 1
      }
    }
  }
}
set pool_area 0.0
foreach inst [concat $pool_cells [dict keys $pool_ties]] {
  set pool_area [expr {$pool_area + [area_of $inst]}]
}
set pool_point [expr {100 * $pool_area / $core_area}]
set with_pool [expr {$utilization + $pool_point}]
check utilization [expr {abs($with_pool - [dict get $targets utilization]) <= 1.0}] \
  [format "%.2f%% of the core at the outline with the spare pool (%.2f%% without), target %s%%" \
  $with_pool $utilization [dict get $targets utilization]]
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr placed_cells
  }
}
puts [format "INFO spare pool: %d spare cells and %d tie cells, %.3f um2, %.2f point of the core;\
 %d of %d placed cells (%.2f%%), %d without the pool" [llength $pool_cells] [dict size $pool_ties] \
  [expr {$pool_area / $dbu / $dbu}] $pool_point [llength $pool_cells] $placed_cells \
  [expr {100.0 * [llength $pool_cells] / max(1, $placed_cells)}] [expr {$placed_cells - [llength $pool_cells] - [dict size $pool_ties]}]]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
check aspect [expr {$width == 2 * $height}] \
  [format "die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

set core [$block getCoreArea]
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  set outline [lmap box [list $die $core] {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
  }]
  set frozen [lmap box [list $::env(DIE_AREA) $::env(CORE_AREA)] {lmap value $box {format %.3f $value}}]
  check outline [expr {$outline eq $frozen}] "die and core [join $outline { / }], frozen [join $frozen { / }]"
} else {
  check outline 0 "no frozen outline in the kit's settings (DIE_AREA, CORE_AREA)"
}

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
puts [format "INFO placed utilization %.1f%% in %s" [expr {100 * $used / ([$core dx] * double([$core dy]))}] $placed]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
check macros [expr {$macros == 0}] "$macros macros, so no keep-out or orientation applies"

# pin sides and layers
set horizontal [dict get $targets horizontal]
set vertical [dict get $targets vertical]
proc side_of {pattern} {
  foreach {side patterns} {
    west {main_in_* phase_in* xpol_in_*}
    east {main_out_* decision_* error_*}
    north {clk}
    south {rst_n instance_id* scan_en scan_in* scan_out*}
  } {
    foreach candidate $patterns {
      if {[string match $candidate $pattern]} {
        return $side
      }
    }
  }
  return none
}
set wrong {}
array set y_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y_of($name) $y
  set x_of($name) $x
  switch [side_of $name] {
    west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $horizontal}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $horizontal}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq $vertical}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $vertical}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend wrong "$name ([side_of $name]) at $x $y on $layer"
  }
}
check pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every signal pin on its edge and layer"}]

# west order, north to south: main stream, phase, cross-polarized samples
proc lowest {pattern} {
  upvar y_of y_of
  return [tcl::mathfunc::min {*}[lmap name [array names y_of $pattern] {set y_of($name)}]]
}
proc highest {pattern} {
  upvar y_of y_of
  return [tcl::mathfunc::max {*}[lmap name [array names y_of $pattern] {set y_of($name)}]]
}
check west_order [expr {[lowest main_in_*] > [highest phase_in*] && [lowest phase_in*] > [highest xpol_in_*]}] \
  "main stream above phase above cross-polarized samples"
check east_order [expr {[lowest main_out_*] > [highest decision_*] && [lowest main_out_*] > [highest error_*]}] \
  "main stream above decision and error"

# every east stream pin at the y of its west partner
set offsets {}
foreach name [array names y_of main_out_*] {
  set partner [string map {main_out_ main_in_} $name]
  if {![info exists y_of($partner)] || $y_of($partner) != $y_of($name)} {
    lappend offsets $name
  }
}
check stream_alignment [expr {![llength $offsets]}] \
  [expr {[llength $offsets] ? "offset: [join $offsets {, }]" : "[llength [array names y_of main_out_*]] pins at zero offset"}]

set pitch [[$tech findLayer $vertical] getPitchX]
set off_centre [expr {abs($x_of(clk) - ([$die xMin] + $width / 2))}]
check clock_pin [expr {$off_centre <= $pitch}] \
  [format "clk %.3f um from the middle of the north edge" [expr {double($off_centre) / $dbu}]]

# routing layers: the flow's signal layers, and no pin or strap above the block's own layers
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top [dict get $targets top]
set supply [dict get $targets supply]
set high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply : $top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[level [[$box getTechLayer] getName]] > [level $limit]} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [level [[$box getTechLayer] getName]] > [level $supply]} {
        lappend high "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
check routing_layers [expr {![llength $high] && $::env(MAX_ROUTING_LAYER) eq $top && [level $::env(MIN_ROUTING_LAYER)] >= 1
  && $::env(PDN_PIN_LAYER) eq $supply}] \
  [expr {[llength $high] ? [join [lrange $high 0 9] ", "] : "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply up to $supply"}]

# scan chains: from each scan_in through scan inputs to its scan_out, every scan flop once
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin
set scan_prefix [lindex $::env(SCAN_SWAP) 1]
set scan_flops 0
set unenabled 0
foreach inst [$block getInsts] {
  if {[string first $scan_prefix [[$inst getMaster] getName]] == 0} {
    incr scan_flops
    if {[[$inst findITerm $scan_enable_pin] getNet] eq "NULL"} {
      incr unenabled
    }
  }
}

# the next scan flop or the chain's scan_out from a net, through the buffers and delay cells that repair may
# have put on the hop; a flop output also drives functional one-input cells, so every such load is tried once
proc follow {net port {seen {}}} {
  upvar #0 scan_in_pin scan_in_pin
  if {[dict exists $seen $net]} {
    return {}
  }
  dict set seen $net 1
  if {$port in [$net getBTerms]} {
    return [list port $port]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $scan_in_pin} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inputs [lmap it [[$iterm getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
    set outputs [lmap it [[$iterm getInst] getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set found [follow [[lindex $outputs 0] getNet] $port $seen]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set lengths {}
set broken {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set ends 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [follow $net $port] kind next
    if {$kind eq "flop"} {
      incr length
      set on_chain($next) $chain
      set net [[$next findITerm $scan_out_pin] getNet]
    } elseif {$kind eq "port"} {
      set ends 1
      break
    } else {
      break
    }
  }
  if {!$ends} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set on_chains [tcl::mathop::+ 0 {*}$lengths]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check scan_chains [expr {[llength $lengths] == [dict get $targets chains] && ![llength $broken] && $on_chains == $scan_flops && $spread <= 1}] \
  "[llength $lengths] chains of [join $lengths /] flops, $on_chains of $scan_flops scan flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"
check scan_enable [expr {$unenabled == 0}] "$unenabled scan flops without scan enable"

# the spare pool: islands and cells by type against SPARE_GRID and SPARE_CELLS; every data input on a tie
# cell of its level; no gate output loaded; every spare flop on a chain, its output read only by the next
# scan input (or the hold and repair buffers on that hop); gates dont_touch and flops free
lassign $::env(SPARE_GRID) columns rows
set islands [dict create]
foreach inst $pool_cells {
  if {![regexp {^spare_([0-9]+)_(.+)_[0-9]+$} [$inst getName] -> island kind]} {
    lappend misnamed [$inst getName]
    continue
  }
  dict set islands $island $kind [expr {[dict exists $islands $island $kind] ? [dict get $islands $island $kind] + 1 : 1}]
}
set wrong_islands {}
set per_island [dict create]
foreach {kind count pattern} $::env(SPARE_CELLS) {
  dict set per_island $kind $count
}
dict for {island kinds} $islands {
  if {[lsort -stride 2 -index 0 $kinds] ne [lsort -stride 2 -index 0 $per_island]} {
    lappend wrong_islands "island $island holds [join [lmap {k n} $kinds {expr {"$n $k"}}] {, }]"
  }
}
if {[info exists misnamed]} {
  lappend wrong_islands "[llength $misnamed] misnamed: [join [lrange $misnamed 0 4] {, }]"
}
set expected [expr {$columns * $rows}]
check spare_islands [expr {[dict size $islands] == $expected && ![llength $wrong_islands]}] \
  [expr {[llength $wrong_islands] ? "[dict size $islands] islands of $expected; [join [lrange $wrong_islands 0 4] {; }]" \
    : "$expected islands of [join [lmap {k n} $per_island {expr {"$n $k"}}] {, }]"}]
set pool_limit [expr {[info exists ::env(SPARE_POINT_LIMIT)] ? $::env(SPARE_POINT_LIMIT) : 0.7}]
check spare_area [expr {$pool_point <= $pool_limit}] \
  [format "the pool and its tie cells take %.2f point of the core, at most %s" $pool_point $pool_limit]

set untied {}
set loaded {}
set off_chain {}
set touch {}
set high_pins [expr {[info exists ::env(SPARE_TIE_HIGH)] ? $::env(SPARE_TIE_HIGH) : {}}]
# spares that an ECO put to work (SPARE_USED_FILE, one name a line) are held to the flop and dont_touch rules only
set in_use {}
if {[info exists ::env(SPARE_USED_FILE)] && $::env(SPARE_USED_FILE) ne ""} {
  set listing [open $::env(SPARE_USED_FILE)]
  foreach name [split [string trim [read $listing]] \n] {
    if {[$block findInst $name] eq "NULL" || ![string match spare_* $name]} {
      puts "FAIL spare_in_use: $name in $::env(SPARE_USED_FILE) is no spare cell of the layout"
      incr failures
    }
    dict set in_use $name 1
  }
  close $listing
  puts "INFO spare cells in use: [dict size $in_use] ([join [dict keys $in_use] {, }])"
}
foreach inst $pool_cells {
  set name [$inst getName]
  set flop [expr {[$inst findITerm $scan_enable_pin] ne "NULL"}]
  if {$flop == [$inst isDoNotTouch]} {
    lappend touch "$name [expr {$flop ? "dont_touch" : "free"}]"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[dict exists $in_use $name]} continue
    if {[$iterm isInputSignal]} {
      if {$flop && $pin in [list $scan_in_pin $scan_enable_pin $::env(SCAN_CLOCK_PIN)]} continue
      set level [expr {$pin in $high_pins ? "HI" : "LO"}]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          set master [[[$driver getInst] getMaster] getName]
          if {[$driver isOutputSignal] && [string match $::env(TIE_CELLS) $master] && [string match -nocase *$level* $master]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "$name/$pin"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {!$flop && ([llength $loads] || [llength [$net getBTerms]])} {
        lappend loaded "$name/$pin"
      }
      # a spare flop's output feeds the next scan input, directly or through one-input cells on the hop
      foreach load $loads {
        set cell [$load getInst]
        set inputs [llength [lmap it [$cell getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]]
        if {$flop && [[$load getMTerm] getName] ne $scan_in_pin && ($inputs != 1 || [string match spare_* [$cell getName]])} {
          lappend loaded "$name/$pin"
        }
      }
    }
  }
  if {$flop && ![info exists on_chain($inst)]} {
    lappend off_chain $name
  }
}
foreach tie [dict keys $pool_ties] {
  if {![$tie isDoNotTouch]} {
    lappend touch "[$tie getName] free"
  }
}
check spare_ties [expr {![llength $untied]}] \
  [expr {[llength $untied] ? "[llength $untied] data inputs without their tie cell: [join [lrange $untied 0 9] {, }]" \
    : "every spare data input on a tie cell of its level"}]
check spare_outputs [expr {![llength $loaded]}] \
  [expr {[llength $loaded] ? "[llength $loaded] spare outputs loaded: [join [lrange $loaded 0 9] {, }]" \
    : "every spare gate output open, every spare flop output on its scan hop"}]
set spare_flops [llength [lmap inst $pool_cells {expr {[$inst findITerm $scan_enable_pin] ne "NULL" ? $inst : [continue]}}]]
check spare_chains [expr {![llength $off_chain] && $spare_flops}] \
  [expr {[llength $off_chain] ? "[llength $off_chain] spare flops off the chains: [join [lrange $off_chain 0 9] {, }]" \
    : "$spare_flops spare flops, each on a chain"}]
check spare_dont_touch [expr {![llength $touch]}] \
  [expr {[llength $touch] ? "[join [lrange $touch 0 9] {, }]" : "spare gates and tie cells dont_touch, spare flops free"}]
puts "INFO spare pool by cell type: [join [lmap {k n} $per_island {expr {"$k [expr {$n * [dict size $islands]}]"}}] {, }],\
 tie cells [dict size $pool_ties]"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
