# the ECO stage's repair and routing: the drivers of pins over their limits, the router's own count of what it
# left, and the pin that a router error names

# markers in a detailed route's violation report (-output_drc); a missing report is an error
proc router_markers {report} {
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# the instance pin that a router message names (DRT-1231: "Pin INST/PIN does not have access point"), or NULL;
# the database's instance names keep the escaped brackets that the message prints
proc message_iterm {block message} {
  if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    return NULL
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# the pins over their slew or capacitance limit in the session's timing (every corner loaded), from the
# violator lists of report_check_types, by the instance that drives each one's net: a dict of driver name to
# {instance, load pins}; a line that names no pin or port of the design is an error
proc limit_violations {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        if {[llength [get_ports -quiet $name]]} {
          continue
        }
        error "report_check_types names $name, which is no pin of the design: $line"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set key [[$driver getInst] getName]
        if {![dict exists $drivers $key]} {
          dict set drivers $key [list [$driver getInst] {}]
        }
        if {![$iterm isOutputSignal]} {
          lassign [dict get $drivers $key] inst pins
          if {[lsearch -exact $pins $name] < 0} {
            lappend pins $name
          }
          dict set drivers $key [list $inst $pins]
        }
      }
    }
  }
  return $drivers
}

# each routed net's segments and vias, in no order: a session that routes again writes the wires of nets that it
# did not change in another order, and the clock trunks' wires with their rule where it had been left out
proc wire_geometry {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        lappend items "$layer [lsort [list $previous $point]]"
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items "[[$decoder getTechVia] getName] $previous"
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend items "[[$decoder getVia] getName] $previous"
    }
  }
  return [lsort -unique $items]
}

proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set signatures [$net getName] [wire_geometry [$net getWire]]
    }
  }
  return $signatures
}
