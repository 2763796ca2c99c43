source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/repair.tcl
load_design 3_place.odb

# clock gates sized by the registers that they drive, so that a gate adds no more delay than a tree buffer
set sized 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] {
  if {$::env(CLOCK_GATE_SIZES) eq ""} break
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == $::env(CLOCK_GATE_OUTPUT)"]]
  set fanout [llength [get_pins -of_objects $gated -filter "direction == input"]]
  foreach {limit size} $::env(CLOCK_GATE_SIZES) {
    if {$fanout <= $limit} break
  }
  set master [regsub {x[0-9]+_} [get_property $gate ref_name] "${size}_"]
  if {$master ne [get_property $gate ref_name]} {
    replace_cell $gate [lindex [get_lib_cells */$master] 0]
    incr sized
  }
}
utl::info FLW 611 "$sized clock gates resized by fanout"

# a clock gate that drives its branch through one buffer (the IHP wrapper) sits beside that buffer: placed
# apart, the combiner's gate in ihp-route-1 stood 500 um from its buffer, and that unbuffered wire, estimated
# 0.17 ns slower than routed, left the lane-sum registers the earliest on the tree by 0.27 ns
set joined 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] {
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == $::env(CLOCK_GATE_OUTPUT)"]]
  set loads [get_pins -of_objects $gated -filter "direction == input"]
  if {[llength $loads] != 1} continue
  set driver [get_cells -of_objects $loads]
  if {![[lindex [get_lib_cells */[get_property $driver ref_name]] 0] is_buffer]} continue
  set gate_inst [sta::sta_to_db_inst $gate]
  set driver_inst [sta::sta_to_db_inst $driver]
  lassign [$driver_inst getLocation] x y
  $gate_inst setLocation [expr {max(0, $x - [[$gate_inst getMaster] getWidth])}] $y
  incr joined
}
if {$joined} {
  pad_hot_spot
  detailed_placement
}
utl::info FLW 613 "$joined clock gates placed beside their branch buffers"

repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels -repair_clock_nets

# trunk rules on the clock layers only
# The tree builder gives its upper nets twice the kit's spacing on every layer. Below the clock layers their
# wires are only the stubs down to the cells' pins, beside the rails and the pins of the neighbours, where the
# router can't keep that spacing: asap7-route-9 read back 357 markers there. The stubs keep the kit's rules.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
lassign [split $::env(CLOCK_ROUTING_LAYERS) -] bottom top
set clock_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom || [llength $clock_layers]} {
    lappend clock_layers [$layer getName]
  }
  if {[$layer getName] eq $top} break
}
set rules 0
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getName] in $clock_layers} continue
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing 0
  }
  incr rules
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk_nets
  }
}
utl::info FLW 617 "$trunk_nets trunk nets under $rules non-default rules, held on [join $clock_layers {, }] alone"

# the kit's fanout limit binds clock nets too, but where a branch's trunk needs no repeater the tree builder
# hangs up to 16 leaf buffers on one net (ihp-route-4): their loads are split, west to east, under new buffers
if {[info exists ::env(CTS_MAX_FANOUT)]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set [string tolower [$mterm getIoType]] [$mterm getName]
  }
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $loads] <= $::env(CTS_MAX_FANOUT)} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $::env(CTS_MAX_FANOUT) - 1) / $::env(CTS_MAX_FANOUT)}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
        [expr {($group + 1) * [llength $loads] / $groups - 1}]]
      incr split
      set buffer [odb::dbInst_create $block $master clock_split_$split]
      set branch [odb::dbNet_create $block clknet_split_$split]
      $branch setSigType CLOCK
      [$buffer findITerm $input] connect $net
      [$buffer findITerm $output] connect $branch
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation \
        [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 616 "[$net getName]: [llength $loads] loads split under $groups buffers"
  }
}

# port budgets follow the tree: the constraints are read again, now against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage "4_cts tree"

# registers behind a clock gate, through the tree's buffers
proc branch_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ne ""} {
        lappend sinks {*}[branch_sinks $output]
      }
    } else {
      lappend sinks [get_full_name $pin]
    }
  }
  return $sinks
}

# the tree builder balances the gated branches on its own delay model, which left their mean register
# arrivals up to 80 ps apart at the slow corner: each branch that is early by more than half a delay
# buffer gets one more in front of its gate, against the latest branch as built
set branches {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] {
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == $::env(CLOCK_GATE_OUTPUT)"]]
  dict set branches [get_full_name $gate] [branch_sinks $gated]
}
# useful skew: CTS_USEFUL_SKEW names gates whose branch is balanced later than the rest by the time given (ns),
# where the paths into the branch's registers bind and the paths out of them have time to spare
set useful_skew [expr {[info exists ::env(CTS_USEFUL_SKEW)] ? $::env(CTS_USEFUL_SKEW) : {}}]
dict for {gate late} $useful_skew {
  if {![dict exists $branches $gate]} {
    utl::error FLW 614 "CTS_USEFUL_SKEW names $gate, which is no clock gate"
  }
  utl::info FLW 615 "branch of $gate balanced $late ns late"
}
set delay_cell [lindex [get_lib_cells */$::env(CTS_DELAY_BUFFER)] 0]
set step [expr {$::env(CTS_DELAY_STEP) * [sta::time_ui_sta 1.0]}]
set count 0
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [get_full_name $pin] [dict get $corners slow]
  }
  set means {}
  dict for {gate sinks} $branches {
    set times {}
    foreach pin $sinks {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set inserted 0
  dict for {gate mean} $means {
    set late 0
    if {[dict exists $useful_skew $gate]} {
      set late [expr {[dict get $useful_skew $gate] * [sta::time_ui_sta 1.0]}]
    }
    if {$target + $late - $mean > $step / 2} {
      incr count
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
        -buffer_name clock_delay_$count -net_name clock_delay_$count
      incr inserted
    }
  }
  utl::info FLW 612 "balancing round $round: $inserted delay buffers"
  if {!$inserted} break
  estimate_parasitics -placement
}
pad_hot_spot
detailed_placement
estimate_parasitics -placement
report_stage "4_cts balanced"

# setup, then hold, at both corners
# the tree's repair may aim above zero, since global routing reads setup worse and extraction better again
set setup_margin [expr {[info exists ::env(CTS_SETUP_SLACK_MARGIN)] ? $::env(CTS_SETUP_SLACK_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
repair_timing -setup -setup_margin $setup_margin -verbose
if {[remove_rebuffer_chains 4]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_stage "4_cts repaired"
save_design 4_cts.odb
