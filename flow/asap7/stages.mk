# floorplan
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_OUTPUT = GCLK
export TIE_PINS = TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L
export CORE_UTILIZATION = 62
export CORE_MARGIN = 1.08
export SITE = asap7sc7p5t
export TRACKS_TCL = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# timing corners of the own stages
ASAP7_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export LIBERTY_SLOW = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIBERTY)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
export LIBERTY_FAST = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIBERTY)/asap7sc7p5t_, \
  AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
  SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib))
export RC_TCL = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# scan: DFFHQNxN becomes SDFHxN, whose only output is QN, so every chain inverts at each flop
export SCAN_SWAP = DFFHQNx SDFHx
export SCAN_PINS = SI SE QN

# own stages: cells the resizer may not use
export STAGE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*

# pins: horizontal and vertical layer, pin width and length in um
export PIN_LAYERS = M4 M5
export PIN_SIZE = 0.024 0.2

# power grid: rails on M1 doubled on M2 (layer width, um), M5 and M6 straps (layer width pitch offset, um),
# block pins on M6; the pitch holds the block's own drop under 1%
export PDN_RAILS = M1 0.018 M2 0.018
export PDN_STRAPS = M5 0.12 5.4 1.35 M6 0.288 5.4 1.35
export PDN_PIN_LAYER = M6

# placement: target density, and padding in sites for the sample buffer and tap bank
export PLACE_DENSITY = 0.70
export HOT_SPOT_INSTANCES = *sample_buffer* *tap_bank*
export HOT_SPOT_PADDING = 1

# scan stitching: columns of each chain's serpentine (even), tie cells that scan_out loses
export SCAN_COLUMNS = 6
export TIE_CELLS = TIE*

# reports: the cells counted against the SLVT share
export FAST_VT_CELLS = *_ASAP7_75t_SL

# routing: signal layers, the chip owns the layers above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
