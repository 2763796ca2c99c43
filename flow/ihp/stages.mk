# floorplan
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_GATE_OUTPUT = GCLK
export TIE_PINS = sg13g2_tiehi/L_HI sg13g2_tielo/L_LO
export CORE_UTILIZATION = 62

# outline frozen with the RTL at 62% of the core and 2:1 (um), TAPS = 6
export DIE_AREA = 0 0 1262.520 631.260
export CORE_AREA = 11.520 7.560 1251.840 623.700
export CORE_MARGIN = 7.56
export SITE = CoreSite
export TRACKS_TCL = $(PROJECT_ROOT)/flow/ihp/tracks.tcl
export TAP_CELL =

# timing corners of the own stages
export LIBERTY_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIBERTY_FAST = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_TCL = $(PROJECT_ROOT)/flow/ihp/rc.tcl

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

# spare pool (flow/scripts/spares.tcl): islands on a grid of columns x rows over the core, each with these cells
# (name, count, master pattern; the master is the one of the pattern that the placed logic uses most), pins
# tied high, rows each island fills, and the largest share of hot-spot cell area around an island
export SPARE_GRID = 6 3
export SPARE_CELLS = flop 2 sg13g2_sdfrbpq_* nand2 2 sg13g2_nand2_* nor2 2 sg13g2_nor2_* and2 2 sg13g2_and2_* \
  or2 1 sg13g2_or2_* inv 2 sg13g2_inv_* aoi22 1 sg13g2_a22oi_* oai21 1 sg13g2_o21ai_* mux2 1 sg13g2_mux2_* \
  buf 1 sg13g2_buf_*
export SPARE_TIE_HIGH = RESET_B
export SPARE_ROWS = 3
export SPARE_HOT_SHARE = 0.2

# scan stitching: columns of each chain's serpentine (even), tie cells that scan_out loses
export SCAN_COLUMNS = 6
export TIE_CELLS = sg13g2_tie*
export SCAN_CLOCK_PIN = CLK
# chains take each gated branch's flops in one run where the skew between branches costs hold buffers;
# IHP's clock-to-output covers it (3 hold buffers on 1,920 such links at TAPS = 12)
export SCAN_BY_BRANCH = 0

# tie cells shared by the tied pins in a square of this side (um), up to a fanout
export TIE_DISTANCE = 25
export TIE_FANOUT = 8

# reports: the kit has one threshold voltage
export FAST_VT_CELLS = none

# routing: signal layers, the chip owns the layers above
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree: the kit has one clock gate size, and the clock_gate wrapper drives its registers through
# a buffer; Liberty's fanout limit of 8 binds the tree too, so leaves take 8 registers at most
export CLOCK_GATE_SIZES =
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
# the tree builder may leave more on a trunk: the tree stage splits them
export CTS_MAX_FANOUT = 8
export CTS_CLUSTER_DIAMETER = 60
# the root's trunks across the 1.7 mm die need repeaters 200 um apart: at 100 um, eight of them gave
# 2.6 ns of insertion at the slow corner
export CTS_BUFFER_DISTANCE = 200

# clock tree: gated branches balanced by delay buffers in front of their gates (step: the buffer's delay
# there at the slow corner, ns)
export CTS_DELAY_BUFFER = sg13g2_buf_2
export CTS_DELAY_STEP = 0.1
export CTS_BALANCE_ROUNDS = 6

# clock tree: useful skew (gate, ns), none at TAPS = 6
export CTS_USEFUL_SKEW =

# timing repair margins (ns) at both corners. Setup repair after the tree, at global route and in the ECO
# aims 0.1 ns above zero: global route reads long nets optimistic against sign-off (ihp-route-5 read
# +0.024 ns there and -0.006 ns at sign-off, on the CORDIC's cosine into the derotator)
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# global route: the tree's trunks on Metal3 to Metal5; Metal2 and Metal3 kept loose, which shortens
# detailed routing on this kit
export CLOCK_ROUTING_LAYERS = Metal3-Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# global and detailed route: antenna diodes
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export DETAILED_ROUTE_ITERATIONS = 64

# fill: decap cells placed after detailed routing break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# extraction for the repair after routing and the final views
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# stream-out: technology file, LEFs, cell layouts and layer map
export KLAYOUT_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
export STREAM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
export STREAM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
export STREAM_MAPS = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
