read_db $::env(ODB)

# the extraction rules hold no via resistance, so cuts without one in the technology LEF take the platform's
set rc [open $::env(RC_TCL)]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL" && [$layer getResistance] == 0} {
      $layer setResistance [expr {$kilohms * 1000}]
    }
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)

