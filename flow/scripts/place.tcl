source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design 3_3_stitch.odb

# port buffers, electrical repair and setup repair at the placed wire estimates
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# legal placement, keeping the hot spot's padding
pad_hot_spot
detailed_placement
improve_placement
optimize_mirroring

# legalization moves the repaired cells, so setup is repaired again at their legal positions
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
save_design 3_place.odb
