# Clock insertion delay and skew at the register clock pins of one corner, through the clock gates.
# The limits CLOCK_INSERTION_PS and CLOCK_SKEW_PS hold at every corner.
source $::env(PROJECT_ROOT)/scripts/view_session.tcl
constrain

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set clock [sta::find_clock $::env(CLOCK_PORT)]
if {$clock eq "NULL"} {
  utl::error FLW 601 "no clock named $::env(CLOCK_PORT)"
}

# early and late arrival of the active edge at each register clock pin
lassign [register_arrivals $clock] gates unclocked arrivals
set early [dict map {name times} $arrivals { lindex $times 0 }]
set late [dict map {name times} $arrivals { lindex $times 1 }]

set count [dict size $late]
puts "clock $::env(CLOCK_PORT) at $corner: $count register clock pins, [llength $unclocked] registers without a propagated clock"
if {$gates} {
  puts "  $gates clock gates among the registers left out"
}
foreach name [lrange $unclocked 0 9] {
  puts "  no clock arrival at $name"
}
if {!$count} {
  puts "CLOCK FAIL at $corner: no register clock pin has an arrival"
  exit 1
}

# insertion from the late arrivals, skew as the spread of each analysis
set ranked [lsort -real -stride 2 -index 1 $late]
set insertion_min [lindex $ranked 1]
set insertion_max [lindex $ranked end]
set insertion_mean [expr {[tcl::mathop::+ {*}[dict values $late]] / $count}]
set late_skew [expr {$insertion_max - $insertion_min}]
set early_values [lsort -real [dict values $early]]
set early_skew [expr {[lindex $early_values end] - [lindex $early_values 0]}]
set skew [expr {max($late_skew, $early_skew)}]

set insertion_limit [expr {$::env(CLOCK_INSERTION_PS) * 1e-12}]
set skew_limit [expr {$::env(CLOCK_SKEW_PS) * 1e-12}]
set insertion_pass [expr {$insertion_max <= $insertion_limit}]
set skew_pass [expr {$skew <= $skew_limit}]
set verdict {FAIL PASS}

puts [format "insertion   min %8s  max %8s  mean %8s ps   limit %s ps   %s" [ps $insertion_min] [ps $insertion_max] \
  [ps $insertion_mean] $::env(CLOCK_INSERTION_PS) [lindex $verdict $insertion_pass]]
puts [format "skew        late %7s  early %7s ps                limit %s ps   %s" [ps $late_skew] [ps $early_skew] \
  $::env(CLOCK_SKEW_PS) [lindex $verdict $skew_pass]]
# slew at the register clock pins, which sign-off limits at the typical corner alone
set slew_max 0
set slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [sta::time_ui_sta [get_property $pin slew_max]]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
puts [format "slew        max %8s ps at %s" [ps $slew_max] $slew_pin]
foreach {name arrival} [lrange $ranked 0 5] {
  puts "  earliest [ps $arrival] ps  $name"
}
foreach {name arrival} [lrange $ranked end-5 end] {
  puts "  latest   [ps $arrival] ps  $name"
}

# for comparison only: the timer's own figure counts clock gate pins as sinks
report_clock_skew -setup -digits 1

if {$insertion_pass && $skew_pass && ![llength $unclocked]} {
  puts "CLOCK PASS at $corner"
} else {
  puts "CLOCK FAIL at $corner"
  exit 1
}
