include = "signoff/xpic_asap7.limits.toml"
design = "designs/xpic_asap7.json"
patience = 4

[files]
synth = "build/flow/asap7/1_synth.v"
odb = "build/flow/asap7/6_final.odb"
gds = "build/flow/asap7/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# Synthesis with the constants at module ports folded (SYNTH_OPT_HIER) removes registers of the RTL and
# renames others: the constant bits of the CORDIC's first stage (GAIN or 0), the word_stage bits that no
# reader uses (the rest become unnamed registers), the MAC step counters and the LMS products' low bits
# behind constant inputs. The registers that they feed rest on the check's random runs, and a note says how many.
[[retimed]]
registers = ["control.word_stage*", "lanes*.mac_unit.mac_step*", "sincos.pipeline[0].x", "sincos.pipeline[0].y",
  "lanes[0].lms_unit.adder_i.a", "lanes[0].lms_unit.adder_q.a", "lanes[1].lms_unit.adder_i.a",
  "lanes[1].lms_unit.adder_q.a"]
reason = "synthesis with the constants at module ports folded (SYNTH_OPT_HIER) removes the constant bits of the CORDIC's first stage and the word_stage bits that no reader uses, and renames the rest"
