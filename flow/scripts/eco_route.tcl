# the ECO stage's routing: the router's own count of what it left, and the pin that a router error names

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
