# setup and hold slack of each corner, and the clock at the register clock pins:
# insertion delay (latest register) and skew (latest less earliest), early and late arrivals averaged
proc report_stage {stage} {
  foreach corner [sta::scenes] {
    utl::info FLW 601 [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }

  # the constraints' helper measures the arrivals as the port budgets use them
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set latest [tcl::mathfunc::max {*}$values]
      set earliest [tcl::mathfunc::min {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      utl::info FLW 602 [format "%s %s clock %s: %d register clock pins, insertion %.3f, mean %.3f, skew %.3f" \
        $stage $corner $clock [llength $values] [sta::time_sta_ui $latest] [sta::time_sta_ui $mean] \
        [sta::time_sta_ui [expr {$latest - $earliest}]]]
    }
  }
}
