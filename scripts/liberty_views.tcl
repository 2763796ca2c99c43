# Liberty views of one corner, late (LIBERTY_VIEW) and early (LIBERTY_VIEW_EARLY). Each corner is written in a
# session of its own, because with several corners loaded every view takes the slow corner's clock-to-output,
# which hides hold misses at the top.
source $::env(PROJECT_ROOT)/scripts/view_session.tcl
source $::env(PROJECT_ROOT)/scripts/port_arcs.tcl
constrain_without_budgets

# the block's early and late clock-to-output at the SDC's load, for the early view below
zero_port_delays $::env(CLOCK_PORT)
set output_times [output_arcs]
unset_output_delay [all_outputs]
unset_input_delay [data_inputs $::env(CLOCK_PORT)]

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

# write_timing_model gives each output one clock-to-output table, from late analysis. The block's early
# clock-to-output is shorter than the late one by more than the derates (early slews on the tree): 22 ps at
# SS on ASAP7, against a tolerance of 10 ps. The early view, which a top reads for min paths, shifts each
# output table so that the early derate gives the early arrival of this session:
#   shift = early / early derate - late / late derate
set derates {}
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$} $line -> side value]} {
    dict set derates $side $value
  }
}
close $sdc
if {![dict exists $derates early] || ![dict exists $derates late]} {
  utl::error FLW 614 "$::env(SDC) sets no early and late cell derate, which the early view needs"
}
set shifts {}
set arrivals {}
foreach arc $output_times {
  lassign $arc port kind rf value
  dict set arrivals $port $rf [string map {output_ ""} $kind] $value
}
dict for {port edges} $arrivals {
  dict for {rf sides} $edges {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      utl::error FLW 615 "$port $rf has no early or no late arrival"
    }
    dict set shifts $port $rf [sta::time_sta_ui [expr {[dict get $sides min] / [dict get $derates early]
                                                        - [dict get $sides max] / [dict get $derates late]}]]
  }
}

set pin ""
set type ""
set table ""
set shifted 0
set early {}
foreach line $written {
  if {[regexp {^(\s*comment\s*:\s*)"[^"]*";} $line -> head]} {
    set line "$head\"early view, written by scripts/liberty_views.tcl from [file tail $::env(ODB)] at $::env(CORNER_NAME)\";"
  } elseif {[regexp {^(\s*library\s*\()"?([^")]+)"?(\).*)$} $line -> head name tail]} {
    set line "$head${name}_early$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] && $type eq "rising_edge"
            && $table in {cell_rise cell_fall}} {
    set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $shifts $pin $rf]} {
      utl::error FLW 616 "no early arrival for $pin $rf"
    }
    set shift [dict get $shifts $pin $rf]
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
    incr shifted
  }
  lappend early $line
}
set file [open $::env(LIBERTY_VIEW_EARLY) w]
puts -nonewline $file [join $early \n]
close $file
set values {}
dict for {port edges} $shifts {
  lappend values {*}[dict values $edges]
}
utl::info FLW 617 [format "early view: %d clock-to-output tables shifted by %.2f to %.2f" $shifted \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
