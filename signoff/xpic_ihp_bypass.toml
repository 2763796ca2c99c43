include = "signoff/xpic_ihp.limits.toml"
design = "designs/xpic_ihp_bypass.json"
patience = 4

[files]
synth = "build/bypass/ihp/1_synth.v"
odb = "build/bypass/ihp/7_bypass.odb"
gds = "build/bypass/ihp/7_bypass.gds"

# release 1.3's routed database: the change connects spares only, on the lowest layers
[frozen]
start = "build/flow/ihp/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
