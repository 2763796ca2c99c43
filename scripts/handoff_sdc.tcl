source $::env(PROJECT_ROOT)/scripts/view_session.tcl
constrain

# without a clock at its registers the constraints find no reference, and the port delays would stay at the
# clk pin without a word
foreach clock [sta::all_clocks] {
  lassign [register_arrivals $clock] gates unclocked arrivals
  if {[llength $unclocked]} {
    utl::error FLW 709 "[llength $unclocked] registers have no propagated [get_name $clock] in mode\
      [file rootname [file tail $::env(SDC)]], [lindex $unclocked 0] among them"
  }
}

# the constraints as the timer holds them, one command a line
close [file tempfile written .sdc]
write_sdc -no_timestamp -digits 6 $written
set commands {}
proc record {args} {
  lappend ::commands $args
}
set reader [interp create -safe]
foreach kind {ports pins clocks} {
  $reader eval [list proc get_$kind {names} "return \[list $kind \$names\]"]
}
$reader eval {proc current_design {args} {}}
$reader alias unknown record
$reader invokehidden source $written
interp delete $reader
file delete $written

set units "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set capacitance_units "[sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"

# times to the femtosecond, whatever the unit, without trailing zeros
set decimals [expr {max(0, round(-log10([sta::time_sta_ui 1e-15])))}]
proc number {value} {
  set text [format %.${::decimals}f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return [expr {$text eq "-0" ? 0 : $text}]
}

proc braced {names} {
  return [expr {[regexp {[][ $]} $names] ? "{$names}" : $names}]
}

proc object {word} {
  lassign $word kind names
  if {$kind eq "clocks"} {
    return "\[get_clocks $names\]"
  } elseif {$kind eq "pins"} {
    utl::error FLW 701 "$names: the hand-off constraints name ports and clocks only"
  } elseif {$kind eq "ports"} {
    return "\[get_ports [braced $names]\]"
  }
  return $word
}

proc words {arguments} {
  return [join [lmap word $arguments {
    expr {[llength $word] == 2 && [lindex $word 0] in {ports pins clocks} ? [object $word] :
          [string is double -strict $word] ? [number $word] : $word}
  }]]
}

# a bus whose bits all share one command is written as bus[*]
set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict lappend buses $bus [get_full_name $port]
  }
}
proc port_list {names} {
  set names [lsort -unique $names]
  set whole {}
  dict for {bus bits} $::buses {
    if {[llength [lmap bit $bits {if {$bit ni $names} continue; set bit}]] == [llength $bits]} {
      lappend whole "$bus\[*\]"
      set names [lmap name $names {if {$name in $bits} continue; set name}]
    }
  }
  return "\[get_ports [braced [join [lsort -dictionary [concat $whole $names]]]]\]"
}

# the clock's early (min) and late (max) arrival at a reference pin, after the clock's rising edge
proc reference_arrival {pin_name clock_name side} {
  set pins [get_pins $pin_name]
  if {[llength $pins] != 1} {
    utl::error FLW 702 "reference pin $pin_name matches [llength $pins] pins"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $pins 0] vertices] 0] rise $side]
  if {$path eq "NULL" || ![string match "*(clock prop*" [$path tag]]} {
    utl::error FLW 703 "no propagated $clock_name arrival at $pin_name"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
}

# port delays resolved against their reference pin, the rest grouped by their options
sta::worst_slack_cmd max
set lines {}
set groups {}
set references {}
foreach command $commands {
  set name [lindex $command 0]
  switch -- $name {
    create_clock - set_propagated_clock {
      lappend lines [list clock [concat $name [words [lrange $command 1 end]]]]
    }
    set_clock_uncertainty {
      set clock [lindex $command end]
      if {[llength $clock] == 1} {
        set clock [list clocks $clock]
      }
      lappend lines [list clock [concat $name [words [lrange $command 1 end-1]] [object $clock]]]
    }
    set_input_delay - set_output_delay {
      set value [lindex $command 1]
      set port [lindex $command end]
      set clock ""
      set reference ""
      set sides {min max}
      set options {}
      for {set i 2} {$i < [llength $command] - 1} {incr i} {
        set word [lindex $command $i]
        switch -- $word {
          -clock { set clock [lindex $command [incr i] 1] }
          -reference_pin { set reference [lindex $command [incr i] 1] }
          -min - -max { set sides [string range $word 1 end] }
          -add_delay {}
          -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {
            if {$reference ne "" || $word eq "-clock_fall"} {
              utl::error FLW 704 "$name $word has no hand-off form here"
            }
            lappend options $word
          }
          default { utl::error FLW 705 "$name: unexpected word $word" }
        }
      }
      if {[lindex $port 0] ne "ports"} {
        utl::error FLW 706 "$name on [lindex $port 0] [lindex $port 1]: the hand-off constraints name ports only"
      }
      foreach side $sides {
        set resolved $value
        if {$reference ne ""} {
          set arrival [reference_arrival $reference $clock $side]
          dict set references $reference $side $arrival
          dict set references $reference clock $clock
          set resolved [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        }
        set key [list $name [number $resolved] -clock $clock -$side {*}$options]
        dict lappend groups $key [lindex $port 1]
      }
    }
    set_timing_derate - set_case_analysis - set_driving_cell - set_load - set_input_transition -
    set_max_transition - set_max_capacitance - set_max_fanout {
      set port [lindex $command end]
      if {[llength $port] == 2 && [lindex $port 0] eq "ports"} {
        dict lappend groups [concat $name [words [lrange $command 1 end-1]]] [lindex $port 1]
      } else {
        set kind [expr {$name eq "set_timing_derate" ? "derate" : "rule"}]
        lappend lines [list $kind [concat $name [words [lrange $command 1 end]]]]
      }
    }
    default {
      utl::error FLW 707 "$name: no hand-off form for this command of $::env(SDC)"
    }
  }
}

# a port with two delays on one side keeps both
set delays {}
dict for {key ports} $groups {
  foreach port $ports {
    dict lappend delays [list [lindex $key 0] [lindex $key 4] $port] $key
  }
}
dict for {port keys} $delays {
  if {[llength $keys] < 2 || [lindex $port 0] ni {set_input_delay set_output_delay}} continue
  foreach key $keys {
    if {[dict exists $groups $key]} {
      dict set groups [concat $key -add_delay] [dict get $groups $key]
      dict unset groups $key
    }
  }
}

proc emit {file label commands} {
  if {![llength $commands]} return
  puts $file "\n# $label"
  foreach command $commands {
    puts $file $command
  }
}

proc grouped {names} {
  set found {}
  dict for {key ports} $::groups {
    set name [lindex $key 0]
    if {$name ni $names} continue
    if {$name in {set_input_delay set_output_delay}} {
      lassign $key name value - clock side
      set command [list $name $value -clock "\[get_clocks $clock\]" $side {*}[lrange $key 5 end] [port_list $ports]]
      lappend found [list $side $value [join $command]]
    } else {
      lappend found [list "" 0 "[join $key] [port_list $ports]"]
    }
  }
  # -max ahead of -min, the larger delays first
  set found [lsort -index 0 [lsort -real -decreasing -index 1 $found]]
  return [lmap entry $found {lindex $entry 2}]
}

proc lines_of {kind} {
  return [lmap line $::lines {if {[lindex $line 0] ne $kind} continue; lindex $line 1}]
}

set mode [file rootname [file tail $::env(SDC)]]
set file [open $::env(HANDOFF_SDC) w]
set source [string map [list $::env(PROJECT_ROOT)/ ""] [file normalize $::env(SDC)]]
puts $file "# generated by scripts/handoff_sdc.tcl from [file tail $::env(ODB)], [file tail $::env(SPEF)] and $source,\
  mode $mode at $::env(CORNER_NAME)"
puts $file "set_units -time $units -capacitance $capacitance_units"
emit $file "clock, propagated through the block's tree" [lines_of clock]
emit $file "on-chip variation" \
  [concat [list "set_operating_conditions -analysis_type on_chip_variation"] [lines_of derate]]
emit $file "case analysis" [grouped set_case_analysis]
emit $file "boundary drivers and loads" [grouped {set_driving_cell set_input_transition set_load}]

# the convention, with the figures that resolved it
set convention {}
if {[dict size $references]} {
  lappend convention "# The block's own constraints count every port delay from the register clock pin nearest the"
  lappend convention "# mean arrival of the clock at its registers, so that a top which balances its tree against the"
  lappend convention "# block's insertion delay keeps the budgets. Here each delay is moved to the clk pin: an input"
  lappend convention "# delay adds the clock's arrival at that register and an output delay subtracts it, the late"
  lappend convention "# arrival for -max and the early one for -min. At $::env(CORNER_NAME) in mode $mode:"
  dict for {reference arrivals} $references {
    lappend convention [format "#   %s: early %s %s, late %s %s" $reference [number [dict get $arrivals min]] $units \
      [number [dict get $arrivals max]] $units]
  }
  foreach clock [lsort -unique [lmap {reference arrivals} $references {dict get $arrivals clock}]] {
    lappend convention [format "#   mean arrival of %s over every register: %s %s" $clock \
      [number [mean_clock_arrival $clock]] $units]
  }
} else {
  lappend convention "# The block's own constraints count every port delay from the clock's edge at its pin, as here."
}
puts $file "\n[join $convention \n]"
emit $file "input delays" [grouped set_input_delay]
emit $file "output delays" [grouped set_output_delay]
emit $file "design rules" [concat [lines_of rule] [grouped {set_max_transition set_max_capacitance set_max_fanout}]]
close $file
utl::info FLW 708 "[dict size $groups] grouped commands, [dict size $references] reference pins resolved into\
  $::env(HANDOFF_SDC)"
