read_db $::env(ODB)

if {$::env(FAST_VT_CELLS) eq "none"} {
  puts "N/A vt_share: $::env(KIT) has one threshold voltage"
  exit 0
}

# standard cells, taps, fill and endcaps apart (the decaps are fill in the LEF)
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match $::env(FAST_VT_CELLS) [$master getName]]} {
    incr fast
  }
}
if {$cells == 0} {
  puts "FAIL vt_share: no standard cell in $::env(ODB)"
  exit 1
}

# at most 32% of the cells in SLVT
set limit 32.0
set share [expr {100.0 * $fast / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt_share: %d of %d cells are %s, %.1f%% (limit %.0f%%)" $verdict $fast $cells $::env(FAST_VT_CELLS) $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
