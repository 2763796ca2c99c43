# Port arcs of one corner, timed either on the routed block (openroad, ODB set) or on its Liberty view
# (sta, VIEW, VIEW_EARLY and WRAPPER set), with the same SDC. Lines go to ARCS, times in ps:
#   ARC port setup|hold|output_max|output_min rise|fall value
#   INSERTION min|max value

if {[info exists ::env(VIEW)]} {
  # the late view times max paths and the early view min paths, as a top reads the pair
  read_liberty -max $::env(VIEW)
  read_liberty -min $::env(VIEW_EARLY)
  read_verilog $::env(WRAPPER)
  link_design [file rootname [file tail $::env(WRAPPER)]]
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  proc constrain {} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
  }
} else {
  source $::env(PROJECT_ROOT)/scripts/view_session.tcl
}
source $::env(PROJECT_ROOT)/scripts/port_arcs.tcl
constrain_without_budgets
zero_port_delays $::env(CLOCK_PORT)

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set arcs [open $::env(ARCS) w]
foreach arc [concat [input_arcs $::env(CLOCK_PORT)] [output_arcs]] {
  lassign $arc port kind rf value
  puts $arcs "ARC $port $kind $rf [ps $value]"
}

# the view states its insertion delay, which the comparison reads from the file
if {![info exists ::env(VIEW)]} {
  foreach delay [insertion_delays [sta::find_clock $::env(CLOCK_PORT)]] {
    lassign $delay side rf value
    if {$rf eq "rise"} {
      puts $arcs "INSERTION $side [ps $value]"
    }
  }
}
close $arcs
