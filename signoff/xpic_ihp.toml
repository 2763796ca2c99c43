include = "signoff/xpic_ihp.limits.toml"
design = "designs/xpic_ihp.json"
patience = 4

[files]
synth = "build/flow/ihp/1_synth.v"
odb = "build/flow/ihp/6_final.odb"
gds = "build/flow/ihp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"
