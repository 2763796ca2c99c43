# A routed database goes back into the detailed router with nothing changed, and the router's first iteration
# (-droute_end_iter 0) counts what it reads as violations: the markers that an incremental route of it starts
# from. PROBE_NDR=drop takes the nets' non-default rules off first. The markers are counted by rule, layer and
# the kind of shape on each side (ndr, clock, supply, signal or cell), and any marker fails the probe.
source $::env(PROJECT_ROOT)/flow/scripts/routing.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
file mkdir $::env(PROBE_OUT)
set report $::env(PROBE_OUT)/drt.rpt

# the non-default rules of the block, layer by layer, and the nets that carry them; the clock tree builder
# makes a rule for each net, so the rules are listed by content
set rule_kinds {}
foreach rule [$block getNonDefaultRules] {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend layers "[$layer getName] width [$layer_rule getWidth] spacing [$layer_rule getSpacing]"
    }
  }
  dict lappend rule_kinds [join $layers {, }] [$rule getName]
}
dict for {layers names} $rule_kinds {
  utl::info FLW 651 "[llength $names] non-default rules ([lindex $names 0] ...): $layers"
}
set ndr_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set ndr_nets [$net getName] [[$net getNonDefaultRule] getName]
  }
}
utl::info FLW 652 "[dict size $ndr_nets] nets carry a non-default rule"

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
  utl::info FLW 653 "$fillers filler cells removed ahead of the probe"
}
if {[info exists ::env(PROBE_NDR)] && $::env(PROBE_NDR) eq "drop"} {
  dict for {name rule} $ndr_nets {
    [$block findNet $name] setNonDefaultRule NULL
  }
  utl::info FLW 654 "non-default rules taken off [dict size $ndr_nets] nets"
  set ndr_nets {}
}

# PROBE_SUMMARY_ONLY: the summary of a report that an earlier probe of the same database wrote
if {![info exists ::env(PROBE_SUMMARY_ONLY)]} {
  file delete -force $report
  set_routing_rules
  detailed_route -output_drc $report -droute_end_iter 0 -verbose 1
}

# the summary
proc side_kind {block ndr_nets source} {
  if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.*)$} $source -> kind name]} {
    return unparsed
  }
  if {$kind ne "net"} {
    return cell
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    return unparsed
  }
  if {[dict exists $ndr_nets [$net getName]]} {
    return ndr
  }
  switch [$net getSigType] {
    CLOCK { return clock }
    POWER - GROUND { return supply }
    default { return signal }
  }
}
if {![file exists $report]} {
  utl::error FLW 655 "the router wrote no report $report"
}
set stream [open $report]
set markers 0
set counts {}
set movable {}
set unparsed 0
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    incr markers
    set sides {}
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set sources [regexp -all -inline {\S+} $sources]
    set sides [lsort [lmap source $sources {side_kind $block $ndr_nets $source}]]
    # a signal or clock net beside a trunk can be routed again around the trunk's rule
    if {"ndr" in $sides} {
      foreach source $sources {
        if {[side_kind $block $ndr_nets $source] in {signal clock}} {
          set name [string range $source 4 end]
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          dict set movable [$net getName] 1
        }
      }
    }
    continue
  }
  if {[regexp {bbox = .* on Layer (\S+)} $line -> layer]} {
    dict incr counts "$rule | $layer | [join $sides -]"
    continue
  }
  if {[string trim $line] ne ""} {
    incr unparsed
  }
}
close $stream
set summary [open $::env(PROBE_OUT)/summary.txt w]
puts $summary "database $::env(PROBE_DB)"
puts $summary "non-default rules: [expr {[info exists ::env(PROBE_NDR)] ? $::env(PROBE_NDR) : {keep}}], [dict size $ndr_nets] nets"
puts $summary "markers $markers"
foreach key [lsort [dict keys $counts]] {
  puts $summary [format "%6d  %s" [dict get $counts $key] $key]
}
close $summary
puts [exec cat $::env(PROBE_OUT)/summary.txt]
set list [open $::env(PROBE_OUT)/nets.txt w]
puts -nonewline $list [join [dict keys $movable] \n]
close $list
utl::info FLW 657 "[dict size $movable] signal and clock nets beside a trunk in the markers, listed in $::env(PROBE_OUT)/nets.txt"
if {$unparsed || [lsearch -glob [dict keys $counts] *unparsed*] >= 0} {
  utl::error FLW 656 "$unparsed lines of $report not parsed"
}
if {$markers} {
  puts "PROBE FAIL: $markers router markers"
  exit 1
}
puts "PROBE PASS: 0 router markers"
