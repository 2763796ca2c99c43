# a broken chain that scripts/scan_shift.sh must reject: the second flop of chain 3 takes the first one's scan
# input, so the chain is one flop shorter than its listing
read_db $::env(ODB)
set block [ord::get_db_block]
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin

set listing [open $::env(LISTING)]
set members {}
while {[gets $listing line] >= 0} {
  if {[lindex [split $line] 0] == 3} {
    lappend members [$block findInst [string range $line 2 end]]
  }
}
close $listing
lassign $members first second

set net [[$first findITerm $scan_in_pin] getNet]
[$second findITerm $scan_in_pin] disconnect
[$second findITerm $scan_in_pin] connect $net
puts "[$second getName] now takes the scan input of [$first getName]"
write_db $::env(BROKEN)
