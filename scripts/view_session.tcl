# One corner of a built database, loaded in the order that sign-off uses: Liberty, database, parasitics, then
# the SDC by constrain.
# ODB names the database, TIMING_CORNER the corner (slow, typical or fast), SDC the constraints.
# SPEF, when set, holds the corner's extracted parasitics; otherwise they are estimated from placement.

suppress_message STA 1111
suppress_message STA 1212

set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env(LIBERTY_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
source $::env(RC_TCL)

proc read_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics

# the SDC counts port budgets from the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc constrain {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  # a load set in the SDC reaches the reduced nets only once the parasitics are read again
  read_parasitics
}

# the edge that clocks a register, or "gate" where its output is a clock again
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active gate
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# the count of clock gates among the registers, the registers that no propagated clock reaches, and
# {pin {early late}}: the arrival of each register's active edge in seconds after that edge at the clock port
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set gates 0
  set unclocked {}
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq "gate"} {
      incr gates
      continue
    }
    set times {}
    if {$edge ne ""} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || ![string match "*(clock prop*" [$path tag]]} break
        lappend times [expr {[$path arrival] - [$clock time $edge]}]
      }
    }
    if {[llength $times] == 2} {
      dict set arrivals [get_full_name $pin] $times
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  return [list $gates $unclocked $arrivals]
}
