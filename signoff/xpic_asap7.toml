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

