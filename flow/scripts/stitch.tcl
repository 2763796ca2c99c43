source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 3_2_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SCAN_SWAP) plain scan
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin

# scan flops at their placed centres, with the clock net of their gated branch
set flops {}
foreach inst [$block getInsts] {
  if {[string first $scan [[$inst getMaster] getName]] != 0} continue
  set box [$inst getBBox]
  set branch [[[$inst findITerm $::env(SCAN_CLOCK_PIN)] getNet] getName]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $branch]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chains
  }
}
set columns $::env(SCAN_COLUMNS)
set listing [open $::env(BUILD_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  # an equal share of the flops, in a strip from west to east
  set members [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set count [llength $members]

  # serpentine through the strip's columns, north in even ones and south in odd ones,
  # so that every chain starts and ends at the south edge beside its pins
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    }
  }

  # neighbours on different gated branches see the skew between the branches, which cost ASAP7 about
  # 1,700 hold buffers on scan inputs: there each branch's flops go in one run, runs in the order of their
  # mean place along the serpentine, with the runs of its first and last flop at the ends
  if {$::env(SCAN_BY_BRANCH)} {
    set branches [dict create]
    set rank 0
    foreach flop $order {
      dict lappend branches [lindex $flop 3] [list $rank $flop]
      incr rank
    }
    set first [lindex $order 0 3]
    set last [lindex $order end 3]
    set runs {}
    dict for {branch members} $branches {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      if {$branch eq $first} {
        set mean -1
      } elseif {$branch eq $last} {
        set mean $rank
      }
      lappend runs [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach run [lsort -real -index 0 $runs] {
      lappend order {*}[lindex $run 1]
    }
  }

  # scan_in, each flop's output into the next scan input, then scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  lassign [$scan_in getFirstPinLocation] status x y
  set length 0
  foreach flop $order {
    lassign $flop inst fx fy
    set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
    lassign [list $fx $fy] x y
    [$inst findITerm $scan_in_pin] connect $net
    set output [$inst findITerm $scan_out_pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    puts $listing "$chain [$inst getName]"
  }

  # scan_out was tied low in the netlist: its tie cell goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {![string match $::env(TIE_CELLS) [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 401 "scan_out\[$chain\] was driven by [[$iterm getInst] getName], not a tie cell"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  lassign [$scan_out getFirstPinLocation] status px py
  utl::info FLW 402 [format "chain %d: %d flops, %.0f um of hops, last flop %.1f um from scan_out" \
    $chain $count [expr {double($length) / $dbu}] [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]]
}
close $listing

# tie cells: the floorplan gives each tied pin its own, which the placer puts beside its load; loads in
# one square of TIE_DISTANCE now share one, up to TIE_FANOUT of them. The spare pool keeps its own tie cells
# (spare_*), so that its area and its ties stay apart from the logic's
set distance [expr {$::env(TIE_DISTANCE) * $dbu}]
set groups [dict create]
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $::env(TIE_CELLS) $master] || [string match spare_* [$inst getName]]} continue
  incr ties
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    set key [list $master [expr {int($x / $distance)}] [expr {int($y / $distance)}]]
    dict lappend groups $key [list $inst $iterm $x $y]
  }
}
set kept 0
dict for {key loads} $groups {
  for {set first 0} {$first < [llength $loads]} {incr first $::env(TIE_FANOUT)} {
    set share [lrange $loads $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
    set keeper [lindex $share 0 0]
    set net [[lindex $share 0 1] getNet]
    foreach load [lrange $share 1 end] {
      lassign $load inst iterm
      if {$inst eq $keeper} continue
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $share {lindex $load 2}]] / double([llength $share]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $share {lindex $load 3}]] / double([llength $share]))}]
    $keeper setLocation $x $y
    incr kept
  }
}
utl::info FLW 403 "tie cells: $ties before sharing, $kept after"

save_design 3_3_stitch.odb
