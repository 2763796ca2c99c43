# Liberty view of one corner. Each view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output, which hides hold misses at the top.
source $::env(PROJECT_ROOT)/scripts/view_session.tcl
source $::env(PROJECT_ROOT)/scripts/port_arcs.tcl
constrain_without_budgets

# write_timing_model adds each output's load along its tables, so the SDC's load would count twice
set_load 0 [all_outputs]
read_parasitics

set block [ord::get_db_block]
write_timing_model -scene $corner -library_name [$block getName]_$::env(CORNER_NAME) -cell_name [$block getName] \
  $::env(LIBERTY_VIEW)

# write_timing_model leaves out the SDC's derates. A top derates the view's delays but not its checks, so the
# setup and hold constraints and the insertion delay take the derated values of this session instead.
zero_port_delays $::env(CLOCK_PORT)
set derated {}
foreach arc [input_arcs $::env(CLOCK_PORT)] {
  lassign $arc port kind rf value
  dict set derated $port ${kind}_rising $rf $value
}
foreach delay [insertion_delays [sta::find_clock $::env(CLOCK_PORT)]] {
  lassign $delay side rf value
  dict set derated $::env(CLOCK_PORT) ${side}_clock_tree_path $rf $value
}

set file [open $::env(LIBERTY_VIEW)]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set rf ""
set annotated 0
set unmatched 0
set written {}
foreach line $lines {
  if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
    set line "$head\"written by scripts/liberty_views.tcl from [file tail $::env(ODB)] at $::env(CORNER_NAME)\";"
  } elseif {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> head]} {
    # the writer leaves out this attribute's semicolon, which stricter Liberty readers refuse
    set line "$head;"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)|^\s*cell_(rise|fall)\(scalar\)} $line -> rise_fall cell_edge]} {
    set rf [expr {$rise_fall ne "" ? $rise_fall : $cell_edge}]
  } elseif {[regexp {^(\s*values\(")[-0-9.eE+]+("\);)$} $line -> head tail]
            && $type in {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
    if {[dict exists $derated $pin $type $rf]} {
      set line "$head[format %.5f [sta::time_sta_ui [dict get $derated $pin $type $rf]]]$tail"
      incr annotated
    } else {
      utl::warn FLW 611 "no derated value for $pin $type $rf"
      incr unmatched
    }
  }
  lappend written $line
}
set file [open $::env(LIBERTY_VIEW) w]
puts -nonewline $file [join $written \n]
close $file
utl::info FLW 612 "$annotated constraints and insertion delays derated, $unmatched left as written"
if {$unmatched} {
  utl::error FLW 613 "the view holds arcs that this session does not time"
}
