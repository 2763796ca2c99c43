# floorplan
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_GATE_OUTPUT = GCLK
export TIE_PINS = sg13g2_tiehi/L_HI sg13g2_tielo/L_LO
export CORE_UTILIZATION = 62
export CORE_MARGIN = 7.56
export SITE = CoreSite
export TRACKS_TCL = $(PROJECT_ROOT)/flow/ihp/tracks.tcl
export TAP_CELL =

# timing corners of the own stages
export LIBERTY_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIBERTY_FAST = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_TCL = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# scan: sg13g2_dfrbp(q)_N becomes sg13g2_sdfrbp(q)_N
export SCAN_SWAP = sg13g2_df sg13g2_sdf
export SCAN_PINS = SCD SCE Q

# own stages: cells the resizer may not use
export STAGE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# pins: horizontal and vertical layer, pin width and length in um
export PIN_LAYERS = Metal3 Metal2
export PIN_SIZE = 0.2 0.8

# power grid: Metal1 rails, TopMetal1 straps (layer width pitch offset, um) that carry the block pins
export PDN_RAILS = Metal1 0.44
export PDN_STRAPS = TopMetal1 2.2 75.6 13.6
export PDN_PIN_LAYER = TopMetal1

# placement: target density, and padding in sites for the sample buffer and tap bank
export PLACE_DENSITY = 0.70
export HOT_SPOT_INSTANCES = *sample_buffer* *tap_bank*
export HOT_SPOT_PADDING = 1

# scan stitching: columns of each chain's serpentine (even), tie cells that scan_out loses
export SCAN_COLUMNS = 6
export TIE_CELLS = sg13g2_tie*

# reports: the kit has one threshold voltage
export FAST_VT_CELLS = none

# routing: signal layers, the chip owns the layers above
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
