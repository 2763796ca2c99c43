include = "signoff/xpic_asap7.limits.toml"
design = "designs/xpic_asap7_bypass.json"
patience = 4

[files]
synth = "build/bypass/asap7/1_synth.v"
odb = "build/bypass/asap7/7_bypass.odb"
gds = "build/bypass/asap7/7_bypass.gds"

# release 1.3's routed database: the change connects spares only, on the lowest layers
[frozen]
start = "build/flow/asap7/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"
