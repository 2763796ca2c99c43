export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = xpic
export PLATFORM = ihp-sg13g2
export KIT = ihp

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(PROJECT_ROOT)/rtl/ihp/clock_gate.sv
# tap count: the level's design description defines XPIC_TAPS for synthesis and the bench alike
export XPIC_TAPS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["XPIC_TAPS"])' $(PROJECT_ROOT)/designs/xpic_ihp.json)
export VERILOG_DEFINES = -DXPIC_TAPS=$(XPIC_TAPS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/ihp/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6000
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the area script rebuilds the prefix adders as ripple chains (2.8 ns short at placement), so map for speed
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# constants at module ports (sign extension, rounding, carry-in) are folded across the kept hierarchy;
# without it they held 11,564 tie cells and the gates behind them at TAPS = 12
export SYNTH_OPT_HIER = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

