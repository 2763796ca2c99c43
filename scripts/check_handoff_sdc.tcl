# the routed block with its own constraints, or the hand-off netlist, SPEF and constraints in a fresh session
if {[info exists ::env(ODB)]} {
  source $::env(PROJECT_ROOT)/scripts/view_session.tcl
  constrain
} else {
  suppress_msg 1212
  foreach lib $::env(LIBERTY_[string toupper $::env(TIMING_CORNER)]) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design [file rootname [file tail $::env(NETLIST)]]
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(SPEF)
}

# the checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# slack in ps, or none where no constrained path passes
proc ps {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e10} {
    return none
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc port_slack {pin side} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  set value [get_property $pin slack_$side]
  return [ps [expr {[string is double -strict $value] && abs($value) < 1e20 ? [sta::time_ui_sta $value] : "none"}]]
}

# lines of SLACKS: SLACK port|design setup|hold ps|none|constant, and SLACK registers unclocked count
set slacks {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] ni {input output}} continue
  dict set slacks [list [get_full_name $pin] setup] [port_slack $pin max]
  dict set slacks [list [get_full_name $pin] hold] [port_slack $pin min]
}
$pins finish
dict set slacks {design setup} [ps [sta::worst_slack_cmd max]]
dict set slacks {design hold} [ps [sta::worst_slack_cmd min]]

# registers whose active edge no clock reaches leave their paths untimed on both sides alike
proc register_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [register_edge $vertex]
  if {$edge eq ""} continue
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL" || ![string match "*(clock *" [$path tag]]} {
    incr unclocked
  }
}
dict set slacks {registers unclocked} $unclocked

if {[info exists ::env(SLACKS)]} {
  set file [open $::env(SLACKS) w]
  dict for {key value} $slacks {
    puts $file "SLACK [join $key] $value"
  }
  close $file
}
if {![info exists ::env(BLOCK_SLACKS)]} {
  exit 0
}

set block {}
set file [open $::env(BLOCK_SLACKS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 4 || [lindex $line 0] ne "SLACK"} {
    puts "unread line in $::env(BLOCK_SLACKS): $line"
    exit 1
  }
  dict set block [lrange $line 1 2] [lindex $line 3]
}
close $file

set tolerance $::env(TOLERANCE_PS)
set faults 0
set worst 0.0
set worst_key ""
set timed 0
puts [format "%-24s %-6s %10s %10s %9s" port check "block ps" "hand-off" "diff ps"]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $slacks]]]] {
  set own [expr {[dict exists $block $key] ? [dict get $block $key] : "missing"}]
  set handed [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "missing"}]
  set verdict ""
  if {"missing" in [list $own $handed]} {
    set verdict "port on one side only"
  } elseif {$key eq {registers unclocked}} {
    if {$own || $handed} {
      set verdict "registers without a clock"
    }
  } elseif {![string is double -strict $own] || ![string is double -strict $handed]} {
    if {$own ne $handed} {
      set verdict "timed on one side only"
    }
  } else {
    incr timed
    set difference [expr {$handed - $own}]
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > $tolerance} {
      set verdict "over the tolerance"
    }
    set own [format %.3f $own]
    set handed [format "%10.3f %9.3f" $handed $difference]
  }
  if {$verdict ne ""} {
    incr faults
  }
  puts [format "%-24s %-6s %10s %10s  %s" {*}$key $own $handed $verdict]
}
if {!$timed} {
  puts "no port has a slack on both sides"
  incr faults
}
puts "[dict size $block] block slacks, [dict size $slacks] hand-off slacks, $timed compared, $faults faults"
if {$worst_key ne ""} {
  puts [format "worst difference %.3f ps at %s, tolerance %s ps" $worst [join $worst_key] $tolerance]
}
puts "HANDOFF_SDC [expr {$faults ? "FAIL" : "PASS"}] $::env(HANDOFF_SDC)"
exit [expr {$faults ? 1 : 0}]
