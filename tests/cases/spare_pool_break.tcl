# Bad inputs that the floorplan check (scripts/check_floorplan.tcl) must reject, each made from a placed
# database with the spare pool (ODB) and written to BROKEN:
#   large      six more copies of every spare gate in every island, tied like the original: the pool takes
#              several times its area, which the check must add to the utilization at the outline
#   untied     the first input of island 00's first NAND2 left unconnected
#   loaded     island 00's first inverter takes its input from the first NAND2's output instead of its tie
#   off_chain  island 00's first spare flop taken off its chain: its scan input and output are joined
# Spare cells are dont_touch, and OpenDB refuses to connect a dont_touch cell's pins, so each edit clears the
# flag and sets it again.
read_db $::env(ODB)
set block [ord::get_db_block]
lassign $::env(SCAN_PINS) scan_in_pin scan_enable_pin scan_out_pin

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
  }
  return $inst
}
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

switch $::env(BREAK) {
  large {
    set copies 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> island kind index]} continue
      if {[string match tie* $kind] || [$inst findITerm $scan_enable_pin] ne "NULL"} continue
      for {set copy 1} {$copy <= 6} {incr copy} {
        set twin [odb::dbInst_create $block [$inst getMaster] spare_${island}_${kind}_[expr {$index + 10 * $copy}]]
        lassign [$inst getLocation] x y
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        $twin setDoNotTouch 1
        incr copies
      }
    }
    puts "large: $copies spare gates added"
  }
  untied {
    set nand [find spare_00_nand2_0]
    $nand setDoNotTouch 0
    [first_input $nand] disconnect
    $nand setDoNotTouch 1
    puts "untied: [$nand getName]/[[[first_input $nand] getMTerm] getName] left open"
  }
  loaded {
    set nand [find spare_00_nand2_0]
    set inverter [find spare_00_inv_0]
    $nand setDoNotTouch 0
    $inverter setDoNotTouch 0
    set net [odb::dbNet_create $block spare_break_loaded]
    [first_output $nand] connect $net
    [first_input $inverter] disconnect
    [first_input $inverter] connect $net
    $nand setDoNotTouch 1
    $inverter setDoNotTouch 1
    puts "loaded: [$nand getName] drives [$inverter getName]"
  }
  off_chain {
    set flop [find spare_00_flop_0]
    set in_net [[$flop findITerm $scan_in_pin] getNet]
    set out_net [[$flop findITerm $scan_out_pin] getNet]
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $in_net
    }
    [$flop findITerm $scan_in_pin] disconnect
    puts "off_chain: [$flop getName] bypassed, [llength $loads] loads moved to [$in_net getName]"
  }
  default {
    puts "unknown BREAK $::env(BREAK)"
    exit 1
  }
}
write_db $::env(BROKEN)
