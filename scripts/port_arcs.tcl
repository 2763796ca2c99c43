# Port arcs as write_timing_model defines them, timed in the session as it stands (derates included).
# Times are in seconds.

# Arcs count from a zero delay at each port, so the SDC's port budgets are set aside while it is read.
# A budget with a reference pin could not be replaced afterwards.
proc constrain_without_budgets {} {
  foreach command {set_input_delay_cmd set_output_delay_cmd} {
    rename ::sta::$command ::sta::budget_$command
    proc ::sta::$command {args} {}
  }
  constrain
  foreach command {set_input_delay_cmd set_output_delay_cmd} {
    rename ::sta::$command {}
    rename ::sta::budget_$command ::sta::$command
  }
}

proc data_inputs {clock_port} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock_port} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc zero_port_delays {clock_port} {
  set_input_delay 0 -clock $clock_port [data_inputs $clock_port]
  set_output_delay 0 -clock $clock_port [all_outputs]
}

# {port setup|hold rise|fall seconds}: data delay to the register, less the clock's latency there, plus the check
proc input_arcs {clock_port} {
  set arcs {}
  foreach port [data_inputs $clock_port] {
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 20 \
            -endpoint_path_count 1 -sort_by_slack] {
          if {![$path_end is_check] || [$path_end is_output_delay]} continue
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          lappend arcs [list [get_full_name $port] $kind $rf $value]
          break
        }
      }
    }
  }
  return $arcs
}

# {port output_max|output_min rise|fall seconds}: the data's arrival at the port after the edge at the clock port
proc output_arcs {} {
  set arcs {}
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_output_delay]} {
            lappend arcs [list [get_full_name $port] output_$side $rf [$path_end data_arrival_time]]
          }
        }
      }
    }
  }
  return $arcs
}

# {min|max rise|fall seconds}: the earliest early and the latest late arrival of each clock edge at the registers
proc insertion_delays {clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[active_edge $vertex] in {gate ""}} continue
    foreach rf {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path eq "NULL" || ![string match "*(clock prop*" [$path tag]]} continue
        set time [expr {[$path arrival] - [$clock time $rf]}]
        if {![dict exists $times $side $rf] || [tcl::mathfunc::$side $time [dict get $times $side $rf]] == $time} {
          dict set times $side $rf $time
        }
      }
    }
  }
  set delays {}
  dict for {side edges} $times {
    dict for {rf time} $edges {
      lappend delays [list $side $rf $time]
    }
  }
  return $delays
}
