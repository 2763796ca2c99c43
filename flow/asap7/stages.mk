# floorplan
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_OUTPUT = GCLK
export TIE_PINS = TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L
export CORE_UTILIZATION = 62

# outline at 62% of the core and 2:1 (um): 69.12 um is the height on the 1.08 um grid of rows (0.27 um) and, at
# twice the width, of sites (0.054 um) and M5 tracks (0.048 um) nearest 62% of the folded netlist (61.07%;
# 68.04 um gives 63.07%)
export DIE_AREA = 0 0 138.240 69.120
export CORE_AREA = 0.972 1.080 137.214 68.040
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
export RC_TCL = $(PROJECT_ROOT)/flow/asap7/rc.tcl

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

# spare pool (flow/scripts/spares.tcl): islands on a grid of columns x rows over the core, each with these cells
# (name, count, master pattern; the master is the one of the pattern that the placed logic uses most), pins
# tied high, rows each island fills, and the largest share of hot-spot cell area around an island
export SPARE_GRID = 7 4
export SPARE_CELLS = flop 2 SDFHx*_ASAP7_75t_* nand2 2 NAND2x*_ASAP7_75t_* nor2 2 NOR2x*_ASAP7_75t_* \
  and2 2 AND2x*_ASAP7_75t_* or2 1 OR2x*_ASAP7_75t_* inv 2 INVx*_ASAP7_75t_* aoi22 1 AOI22x*_ASAP7_75t_* \
  oai22 1 OAI22x*_ASAP7_75t_* ao22 1 AO22x*_ASAP7_75t_* buf 1 BUFx*_ASAP7_75t_*
export SPARE_TIE_HIGH = 
export SPARE_ROWS = 3
export SPARE_HOT_SHARE = 0.2

# scan stitching: columns of each chain's serpentine (even), tie cells that scan_out loses
export SCAN_COLUMNS = 6
export TIE_CELLS = TIE*
export SCAN_CLOCK_PIN = CLK
# chains take each gated branch's flops in one run: ASAP7's clock-to-output is short against the skew
# between gated branches
export SCAN_BY_BRANCH = 1

# tie cells shared by the tied pins in a square of this side (um), up to a fanout
export TIE_DISTANCE = 4
export TIE_FANOUT = 8

# reports: the cells counted against the SLVT share
export FAST_VT_CELLS = *_ASAP7_75t_SL

# routing: signal layers, the chip owns the layers above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree: clock gates sized by the registers that they drive (up to N registers, then size),
# a BUFx12 tree
export CLOCK_GATE_SIZES = 16 x1 32 x2 64 x3 128 x4 100000 x5
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUFFER_DISTANCE = 60

# clock tree: gated branches balanced by delay buffers in front of their gates (step: the buffer's delay
# there at the slow corner, ps)
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export CTS_DELAY_STEP = 14.5
export CTS_BALANCE_ROUNDS = 8

# clock tree: timing repair margins (ps) at both corners
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# global route: the tree's trunks on M4 to M6, the platform's adjustment on every signal layer
export CLOCK_ROUTING_LAYERS = M4-M6
export ROUTING_ADJUSTMENTS = M2-M6 0.25

# global and detailed route: the kit has no antenna rules
export ANTENNA_DIODE =
export ANTENNA_MARGIN = 0
export DETAILED_ROUTE_ITERATIONS = 64

# fill: the filler next to a cell must share its threshold-voltage implant, so each flavour has its own
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# extraction for the repair after routing and the final views
export RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# stream-out: technology file, LEFs and cell layouts of the three threshold voltages
export KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
export STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export STREAM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export STREAM_MAPS =
