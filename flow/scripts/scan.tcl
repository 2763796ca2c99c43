source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(SCAN_SWAP) plain scan
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin, keeping name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string first $plain $master_name] != 0} continue
  set master [$db findMaster [string map [list $plain $scan] $master_name]]
  if {$master eq "NULL"} {
    utl::error FLW 101 "no scan twin of $master_name"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name 0 $module]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $scan_enable_pin] connect $scan_enable
  incr swapped
}
utl::info FLW 102 "$swapped flops swapped to scan flops"

save_design 2_1_scan.odb
