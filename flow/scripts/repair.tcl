# repair_timing's rebuffering can string buffers in series on one path: in the first placement of the
# folded-constant RTL it put 18 buffers of one cell type, one after the other, on a CORDIC adder's output
# after the clock tree (-0.177 ns at the slow corner, the worst endpoint). Runs of min_length or more
# rebuffer cells, each the only load of the one before, are taken out again.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![$lib_cell is_buffer]} continue
    dict set members [$inst getName] $inst
  }

  # the one rebuffer cell that each member drives alone
  set next {}
  set follows {}
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [dict exists $members [lindex $loads 0]]} {
        dict set next $name [lindex $loads 0]
        dict set follows [lindex $loads 0] 1
      }
    }
  }

  set removed {}
  set chains 0
  dict for {name inst} $members {
    if {[dict exists $follows $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [llength $chain] <= [dict size $members]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend removed {*}$chain
      incr chains
    }
  }
  utl::info FLW 631 "[llength $removed] rebuffer cells in $chains chains of $min_length or more"
  if {![llength $removed]} {
    return 0
  }
  # remove_buffers strips every buffer when its argument is empty or matches nothing, so the cells are found
  # first and counted
  # (one name at a time: a list of escaped names matched nothing)
  set cells {}
  foreach name $removed {
    lappend cells {*}[get_cells -quiet $name]
  }
  if {[llength $cells] != [llength $removed]} {
    utl::error FLW 632 "found [llength $cells] of the [llength $removed] chained rebuffer cells"
  }
  remove_buffers {*}$cells
  return [llength $removed]
}
