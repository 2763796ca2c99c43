# ASAP7 synthesis: ORFS's synth.tcl with the flip-flops named before the hierarchical optimisation.
#
# With SYNTH_OPT_HIER, the second coarse pass (synth -hieropt) cuts module outputs that no reader uses from
# their drivers and ties them to a constant. A register that drove such an output bit (control's word_stage
# shift register: the parent reads only bits 7 and 13) is then sliced off onto an unnamed wire, and ORFS's
# later 'rename -wire' names only cells that drive named wires, so ten registers of release 1.0 to
# asap7-route-10 were left as control._340_ to control._349_. The RTL check could not pair them with the RTL's
# word_stage bits, and 667 compare points behind them rested on random runs.
#
# Here every register is split to single bits and named after the wire that it drives while that wire is
# still the RTL's register or port, just before ORFS marks the hierarchy to keep (the step between the two
# coarse passes). Nothing else changes: the optimisation that follows removes the same constant and unread
# registers as before, and a register that it keeps has its RTL name.

yosys -import

proc keep_hierarchy {args} {
  puts "synth_named.tcl: registers split to single bits and named after their outputs before -hieropt"
  yosys simplemap t:\$*dff*
  yosys rename -wire t:\$_*DFF*
  yosys keep_hierarchy {*}$args
}

# ORFS's script imports the commands again; the procedure above stays in place of the pass
source $::env(SCRIPTS_DIR)/synth.tcl
