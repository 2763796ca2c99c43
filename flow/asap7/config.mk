export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = xpic
export PLATFORM = asap7
export KIT = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(PROJECT_ROOT)/rtl/asap7/clock_gate.sv
# tap count: the level's design description defines XPIC_TAPS for synthesis and the bench alike
export XPIC_TAPS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["XPIC_TAPS"])' $(PROJECT_ROOT)/designs/xpic_asap7.json)
export VERILOG_DEFINES = -DXPIC_TAPS=$(XPIC_TAPS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/asap7/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# constants at module ports (sign extension, rounding constants, carry-in) are folded across the kept
# hierarchy, as on IHP: without it they held 10.7% of the synthesized cell area of release 1.0
export SYNTH_OPT_HIER = 1
# ORFS's synthesis with the registers named before that optimisation cuts unread outputs from them, so that
# the RTL check pairs every register (see the script's head)
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth_named.tcl

# the platform overwrites this list, so the root Makefile passes it on make's command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
# ABC takes SLVT wherever it is faster (53% of the cells), so synthesis maps to LVT and RVT
# and the resizer moves only critical cells to SLVT.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL

