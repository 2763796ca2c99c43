source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SCAN_SWAP) plain scan
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin

# scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string first $scan [[$inst getMaster] getName]] != 0} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

save_design 3_2_stitch.odb
