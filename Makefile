SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

KIT ?= asap7
include flow/$(KIT)/config.mk flow/$(KIT)/stages.mk flow/$(KIT)/views.mk flow/$(KIT)/eco.mk
PYTHON_EXE ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif

BUILD ?= build/flow/$(KIT)
export BUILD_DIR := $(abspath $(BUILD))
# the recorded runs used 7 threads; placement differs with the count, so keep it
THREADS ?= 7
CPUS ?= 0-6
export THREADS
OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage reruns only when the hash of its inputs changes; each hash includes the previous stage's
define stamp
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define stage
$(call stamp,$(1),$(2) flow/$(KIT)/stages.mk flow/scripts/load.tcl $(RC_TCL) $(SDC_FILE) $(3))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1).log
endef

.PHONY: FORCE synth scan floorplan pins pdn global_place spares stitch place cts grt route fill eco final signoff own_checks report image check early picture function ci clean

# synthesis by ORFS
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

$(eval $(call stamp,1_synth,$(VERILOG_FILES) designs/xpic_$(KIT).json flow/$(KIT)/config.mk $(SDC_FILE) $(SYNTH_SCRIPT)))
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.sum
	rm -rf $(ORFS_WORK)
	taskset -c $(CPUS) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/$(KIT)/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(VERILOG_FILES)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(BUILD)/1_synth.odb

# own stages, each reading the previous database
$(eval $(call stage,2_1_scan,$(BUILD)/1_synth.sum,flow/scripts/scan.tcl))
$(eval $(call stage,2_2_floorplan,$(BUILD)/2_1_scan.sum,flow/scripts/floorplan.tcl))
$(eval $(call stage,2_3_pins,$(BUILD)/2_2_floorplan.sum,flow/scripts/pins.tcl))
$(eval $(call stage,2_4_pdn,$(BUILD)/2_3_pins.sum,flow/scripts/pdn.tcl))
$(eval $(call stage,3_1_global_place,$(BUILD)/2_4_pdn.sum,flow/scripts/global_place.tcl))
$(eval $(call stage,3_2_spares,$(BUILD)/3_1_global_place.sum,flow/scripts/spares.tcl))
$(eval $(call stage,3_3_stitch,$(BUILD)/3_2_spares.sum,flow/scripts/stitch.tcl))
$(eval $(call stage,3_place,$(BUILD)/3_3_stitch.sum,flow/scripts/place.tcl))

$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.odb
$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb
$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_floorplan.odb
$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_pins.odb
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_pdn.odb
$(BUILD)/3_2_spares.odb: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_3_stitch.odb: $(BUILD)/3_2_spares.odb
$(BUILD)/3_place.odb: $(BUILD)/3_3_stitch.odb

scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_2_floorplan.odb
pins: $(BUILD)/2_3_pins.odb
pdn: $(BUILD)/2_4_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
spares: $(BUILD)/3_2_spares.odb
stitch: $(BUILD)/3_3_stitch.odb
place: $(BUILD)/3_place.odb

# clock tree, routing and the final views
$(eval $(call stage,4_cts,$(BUILD)/3_place.sum flow/scripts/report_stage.tcl flow/scripts/repair.tcl,flow/scripts/cts.tcl))

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb

$(eval $(call stage,5_1_grt,$(BUILD)/4_cts.sum flow/scripts/report_stage.tcl flow/scripts/routing.tcl flow/scripts/repair.tcl,flow/scripts/global_route.tcl))
$(eval $(call stage,5_2_drt,$(BUILD)/5_1_grt.sum flow/scripts/routing.tcl,flow/scripts/detail_route.tcl))
$(eval $(call stage,6_1_fill,$(BUILD)/5_2_drt.sum,flow/scripts/fill.tcl))
$(eval $(call stage,6_2_eco,$(BUILD)/6_1_fill.sum flow/scripts/report_stage.tcl flow/scripts/routing.tcl flow/$(KIT)/eco.mk \
  flow/scripts/eco_route.tcl flow/scripts/clock_slew.tcl scripts/extract_spef.tcl,flow/scripts/eco.tcl))
$(eval $(call stage,6_final,$(BUILD)/6_2_eco.sum flow/scripts/report_stage.tcl flow/scripts/routing.tcl,flow/scripts/final.tcl))

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb
$(BUILD)/5_2_drt.odb: $(BUILD)/5_1_grt.odb
$(BUILD)/6_1_fill.odb: $(BUILD)/5_2_drt.odb
$(BUILD)/6_2_eco.odb: $(BUILD)/6_1_fill.odb
$(BUILD)/6_final.odb: $(BUILD)/6_2_eco.odb

# the technology file reads its LEFs relative to the DEF: streamed from another folder, the GDS loses its vias
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/stream/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)/stream \
	  --map-files $(STREAM_MAPS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/stream/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/stream/6_final.gds \
	  -rd tech_file=$(BUILD)/stream/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/6_final_gds.log
	mv $(BUILD)/stream/6_final.gds $@

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_drt.odb
fill: $(BUILD)/6_1_fill.odb
eco: $(BUILD)/6_2_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# sign-off of the final layout; the configuration reads build/flow/KIT
# RECORD=--record writes the run's figures to runs/signoff.csv
RECORD ?=
signoff: final
	test "$(abspath $(BUILD))" = "$(abspath build/flow/$(KIT))" || \
	  { echo "signoff/xpic_$(KIT).toml reads build/flow/$(KIT), not $(BUILD)"; exit 1; }
	status=0; signoff run signoff/xpic_$(KIT).toml $(RECORD) --out build/signoff/final_$(KIT) || status=1; \
	  $(MAKE) -k KIT=$(KIT) own_checks || status=1; \
	  $(MAKE) -k KIT=$(KIT) bypass_signoff || status=1; exit $$status

# the project's own checks of the final layout, each run even when another fails; OWN_STAGE names another
# database of the build (the bypass ECO's), SPARE_USED_FILE the spare cells that it put to work
OWN_STAGE ?= 6_final
OWN_LOG = $(BUILD)/check_floorplan_$(if $(filter 6_final,$(OWN_STAGE)),final,$(OWN_STAGE)).log
SPARE_USED_FILE ?=
own_checks:
	status=0; \
	  ODB=$(BUILD)/$(OWN_STAGE).odb SPARE_USED_FILE=$(SPARE_USED_FILE) $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_LOG) 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|CHECK" $(OWN_LOG); \
	  for check in vt_share scan_shift reset_x clock views route_probe; do \
	    $(MAKE) -k KIT=$(KIT) STAGE=$(OWN_STAGE) CHECK_STAGE=$(OWN_STAGE) VIEW_STAGE=$(OWN_STAGE) $$check > $(BUILD)/own_$$check.log 2>&1 || { status=1; echo "FAIL $$check: see $(BUILD)/own_$$check.log"; }; \
	    tail -n 3 $(BUILD)/own_$$check.log; \
	  done; exit $$status

# timing of a placed database in a sign-off mode, by corner
MODE ?= func
STAGE ?= 3_place
REPORT_CORNER ?= slow
report:
	MODE=$(MODE) STAGE=$(STAGE) TIMING_CORNER="$(REPORT_CORNER)" $(OPENROAD) $(or $(SCRIPT),flow/scripts/report.tcl) 2>&1 | tee $(BUILD)/$(STAGE)_$(MODE)_$(REPORT_CORNER).log

# router probe: a routed database loaded into the detailed router with nothing changed, its non-default rules on
# (PROBE_NDR=keep) or off (drop); the markers of its first iteration, counted by rule, layer and shape kind
PROBE_NDR ?= keep
PROBE_OUT ?= $(BUILD)/probe_$(CHECK_STAGE)_$(PROBE_NDR)
.PHONY: route_probe
route_probe:
	PROBE_DB=$(BUILD)/$(CHECK_STAGE).odb PROBE_OUT=$(PROBE_OUT) PROBE_NDR=$(PROBE_NDR) \
	  $(OPENROAD) flow/scripts/route_probe.tcl > $(PROBE_OUT).log 2>&1; status=$$?; \
	  grep -E "^PROBE|FLW-065|ERROR" $(PROBE_OUT).log; exit $$status

# the clock nets of a routed database by layer, with the markers of its router probe (PROBE_OUT)
.PHONY: clock_picture
clock_picture:
	ODB=$(BUILD)/$(CHECK_STAGE).odb WIRES=$(BUILD)/$(CHECK_STAGE)_clock_wires.txt REPORT=$(PROBE_OUT)/drt.rpt \
	  $(OPENROAD) scripts/clock_wires.tcl 2>&1 | tee $(BUILD)/$(CHECK_STAGE)_clock_wires.log
	$(PYTHON_EXE) scripts/clock_picture.py $(BUILD)/$(CHECK_STAGE)_clock_wires.txt $(BUILD)/$(CHECK_STAGE)_clock.png \
	  "$(DESIGN_NAME)_$(KIT) $(RUN_NAME) $(CHECK_STAGE) clock nets"

# picture of a database, no display needed
image: $(BUILD)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(OPENROAD) flow/scripts/image.tcl

# floorplan and scan targets of the placed database
check: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb STAGES=flow/$(KIT)/stages.mk $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# the floorplan check seen to fail on bad pools made from the placed database (tests/cases/spare_pool_break.tcl):
# each kind must fail the check, on the line named beside it
SPARE_BREAKS = large:utilization large:spare_area untied:spare_ties loaded:spare_outputs off_chain:spare_chains
.PHONY: spare_break
spare_break: $(BUILD)/3_place.odb
	status=0; \
	for kind in $(sort $(foreach item,$(SPARE_BREAKS),$(firstword $(subst :, ,$(item))))); do \
	  dir=$(BUILD)/spare_break/$$kind; rm -rf $$dir; mkdir -p $$dir; \
	  ln -s $(abspath $(BUILD))/2_2_floorplan.odb $$dir/2_2_floorplan.odb; \
	  ODB=$(BUILD)/3_place.odb BROKEN=$$dir/3_place.odb BREAK=$$kind $(OPENROAD) tests/cases/spare_pool_break.tcl \
	    > $$dir/break.log 2>&1 || { echo "FAIL spare_break $$kind: the bad input was not made, see $$dir/break.log"; status=1; continue; }; \
	  ODB=$$dir/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $$dir/check.log 2>&1 && \
	    { echo "FAIL spare_break $$kind: the floorplan check passed"; status=1; }; \
	  for item in $(SPARE_BREAKS); do \
	    test "$${item%%:*}" = $$kind || continue; \
	    line=$$(grep -m1 "^FAIL $${item#*:}:" $$dir/check.log) && echo "ok spare_break $$kind: $$line" || \
	      { echo "FAIL spare_break $$kind: no FAIL $${item#*:} line in $$dir/check.log"; status=1; }; \
	  done; \
	done; exit $$status

# map of the spare pool for an ECO (scripts/spare_map.tcl), from the final database unless STAGE is given
.PHONY: spare_map
spare_map:
	ODB=$(BUILD)/$(CHECK_STAGE).odb RST=doc/generated/spares_$(KIT).rst CSV=doc/generated/spares_$(KIT).csv \
	  RUN_NAME=$(RUN_NAME) $(OPENROAD) scripts/spare_map.tcl

# picture of the placed layout
picture: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb DEF=$(BUILD)/3_place.def $(OPENROAD) flow/scripts/write_def.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png $(PICTURE_LEFS)

# placed cells by class, and a picture of them coloured by unit; the final database unless STAGE is given
.PHONY: cell_classes unit_picture
cell_classes:
	ODB=$(BUILD)/$(CHECK_STAGE).odb SYNTH_STAT=$(BUILD)/1_synth_stat.txt CELLS_CSV=$(BUILD)/$(CHECK_STAGE)_cells.csv \
	  $(OPENROAD) scripts/cell_classes.tcl 2>&1 | tee $(BUILD)/$(CHECK_STAGE)_cells.log

unit_picture:
	ODB=$(BUILD)/$(CHECK_STAGE).odb SYNTH_STAT=$(BUILD)/1_synth_stat.txt CELLS_CSV=$(BUILD)/$(CHECK_STAGE)_cells.csv \
	  INSTANCES=$(BUILD)/$(CHECK_STAGE)_instances.txt $(OPENROAD) scripts/cell_classes.tcl 2>&1 | tee $(BUILD)/$(CHECK_STAGE)_cells.log
	$(PYTHON_EXE) scripts/unit_picture.py $(BUILD)/$(CHECK_STAGE)_instances.txt $(BUILD)/$(CHECK_STAGE)_units.png \
	  "$(DESIGN_NAME)_$(KIT) $(CHECK_STAGE)"

# constraints and taps of the placed database in every mode and corner
early: $(BUILD)/3_place.odb
	signoff run signoff/xpic_$(KIT).toml --early $(BUILD)/3_place.odb --out build/signoff/early_$(KIT)

# adder proofs, model self-test, the cases of every size against the committed ones, then bench, coverage and
# mutants on the RTL of each level at its own size
function:
	scripts/prove_adder.sh
	cd model && python3 test_model.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases
	untracked=$$(git ls-files --others --exclude-standard tests/cases) && test -z "$$untracked" || \
	  { echo "cases not committed:" $$untracked; exit 1; }
	signoff run signoff/xpic_asap7.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function_asap7
	signoff run signoff/xpic_ihp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function_ihp

# release 1.4: the frozen sources copied and patched by eco/bypass; a hunk that fails to apply stops the build
BYPASS_SRC = build/bypass/src
BYPASS_SIZES = 12 6
.PHONY: bypass_src bypass_cases function_bypass
bypass_src:
	rm -rf $(BYPASS_SRC)
	mkdir -p $(BYPASS_SRC)/tests
	cp -r rtl tb model $(BYPASS_SRC)/
	cp -r tests/cases $(BYPASS_SRC)/tests/
	for patch in eco/bypass/*.patch; do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(BYPASS_SRC) < $$patch || { echo "FAIL $$patch"; exit 1; }; \
	done

# eco/bypass/cases.patch: the cases of the patched generator against the frozen ones
BYPASS_CASES = build/bypass/cases
bypass_cases:
	rm -rf $(BYPASS_CASES)
	mkdir -p $(BYPASS_CASES)/a/tests $(BYPASS_CASES)/b/tests
	cp -r tests/cases $(BYPASS_CASES)/a/tests/
	cp -r tests/cases $(BYPASS_CASES)/b/tests/
	cp -r model $(BYPASS_CASES)/b/
	patch -p1 --no-backup-if-mismatch --forward -d $(BYPASS_CASES)/b < eco/bypass/model.patch
	python3 $(BYPASS_CASES)/b/model/gen_cases.py $(addprefix --taps ,$(BYPASS_SIZES)) \
	  --out $(BYPASS_CASES)/b/tests/cases > /dev/null
	echo "generated by make bypass_cases, do not edit" > eco/bypass/cases.patch
	cd $(BYPASS_CASES) && { diff -ruN a/tests/cases b/tests/cases; test $$? -eq 1; } | grep -v '^diff ' | \
	  sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' >> $(CURDIR)/eco/bypass/cases.patch

# the patched model's self-test, its cases against the patched copy's, then bench, coverage and mutants of each level
function_bypass: bypass_src
	cd $(BYPASS_SRC)/model && python3 test_model.py
	cases=$$(mktemp -d) && trap 'rm -rf $$cases' EXIT && \
	  python3 $(BYPASS_SRC)/model/gen_cases.py $(addprefix --taps ,$(BYPASS_SIZES)) --out $$cases > /dev/null && \
	  for size in $(BYPASS_SIZES); do \
	    diff -rq $$cases/taps$$size $(BYPASS_SRC)/tests/cases/taps$$size || \
	      { echo "FAIL cases of taps$$size differ from eco/bypass/cases.patch"; exit 1; }; \
	  done
	signoff run signoff/xpic_asap7_bypass.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/function_asap7_bypass
	signoff run signoff/xpic_ihp_bypass.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/function_ihp_bypass

CI_THREADS ?= 7
CI_CPUS_ASAP7 ?= 0-6
CI_CPUS_IHP ?= 7-13

# the variables that a kit's files export; a make of the other kit must not inherit them (the ASAP7 synthesis
# arguments, -noabc and no adder map, reached the IHP synthesis of a CI run and grew its cell area by 3.5%)
KIT_EXPORTS := $(sort $(shell sed -n 's/^export \([A-Za-z_0-9]*\).*/\1/p' flow/asap7/*.mk flow/ihp/*.mk))
KIT_MAKE = env $(addprefix -u ,$(KIT_EXPORTS)) $(MAKE)

# the checks of every landing: function, then both kits placed side by side on their own cores
ci: function function_bypass
	mkdir -p build
	$(KIT_MAKE) KIT=asap7 THREADS=$(CI_THREADS) CPUS=$(CI_CPUS_ASAP7) place check spare_break early > build/ci_asap7.log 2>&1 & asap7=$$!; \
	$(KIT_MAKE) KIT=ihp THREADS=$(CI_THREADS) CPUS=$(CI_CPUS_IHP) place check spare_break early > build/ci_ihp.log 2>&1 & ihp=$$!; \
	wait $$asap7; asap7_status=$$?; wait $$ihp; ihp_status=$$?; \
	grep -hE "^(ok|FAIL) |CHECK|^(PASS|FAIL|ERROR) |SIGNOFF|worst slack|tns max|Design area" build/ci_asap7.log build/ci_ihp.log; \
	echo "asap7 flow exit $$asap7_status, ihp flow exit $$ihp_status"; \
	test $$asap7_status -eq 0 -a $$ihp_status -eq 0

clean:
	rm -rf $(BUILD)

# own checks of a database as it stands, the final one unless STAGE is given
CHECK_STAGE = $(if $(filter file,$(origin STAGE)),6_final,$(STAGE))
CHECKS = $(BUILD)/checks/$(CHECK_STAGE)

.PHONY: scan_shift reset_x vt_share

scan_shift:
	taskset -c $(CPUS) scripts/scan_shift.sh $(BUILD)/$(CHECK_STAGE).odb $(BUILD)/scan_chains.txt $(CHECKS)/scan_shift

reset_x:
	taskset -c $(CPUS) scripts/reset_x.sh $(BUILD)/$(CHECK_STAGE).odb $(CHECKS)/reset_x

vt_share:
	mkdir -p $(CHECKS)
	ODB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS)/vt_share.log

# hand-off views of the routed block: GDS, LEF abstract, netlist, Liberty and SPEF at each corner, and SDC of each
# mode at each corner
VIEWS = $(BUILD)/views
VIEW_STAGE ?= 6_final
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_CLOCK = clk
export LIBERTY_TYPICAL ?= $(subst _SS_,_TT_,$(subst slow_1p08V_125C,typ_1p20V_25C,$(LIBERTY_SLOW)))
ifeq ($(KIT),asap7)
VIEW_NAME_slow = SS
VIEW_NAME_typical = TT
VIEW_NAME_fast = FF
CLOCK_INSERTION_PS = 350
CLOCK_SKEW_PS = 80
VIEW_TOLERANCE_PS = 10
# array of the E-band modem: the keep-out is 25 M4 tracks, one for each of the 23 pins of a gap and one for the
# vias at each row of pins, and the step keeps every instance on the M4 tracks (0.048 um) and rows (0.27 um)
ARRAY = column 8
ARRAY_KEEP_OUT = 1.2
ARRAY_STEP = 2.16
ARRAY_STRAP_LAYER = M6
ARRAY_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
else
VIEW_NAME_slow = slow_1p08V_125C
VIEW_NAME_typical = typ_1p20V_25C
VIEW_NAME_fast = fast_1p32V_m40C
CLOCK_INSERTION_PS = 2700
CLOCK_SKEW_PS = 500
VIEW_TOLERANCE_PS = 60
# array of the licensed-band modem, stacked: the keep-out is 25 Metal3 tracks, as on ASAP7, and the step keeps
# both instances on the Metal3 tracks (0.42 um) and rows (3.78 um)
ARRAY = column 2
ARRAY_KEEP_OUT = 10.5
ARRAY_STEP = 3.78
ARRAY_STRAP_LAYER = TopMetal1
ARRAY_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
endif
VIEW_NAMES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME_$(corner)))
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v \
  $(foreach name,$(VIEW_NAMES),_$(name).lib _$(name)_early.lib _$(name).spef \
  $(foreach mode,$(VIEW_MODES),_$(mode)_$(name).sdc)))

.PHONY: views clock array pin_table

$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/$(VIEW_STAGE).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).v: $(BUILD)/$(VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/$(VIEW_STAGE).v $@

$(VIEWS)/$(DESIGN_NAME).lef: $(BUILD)/$(VIEW_STAGE).odb scripts/lef_abstract.tcl
	mkdir -p $(VIEWS)
	ODB=$< LEF_VIEW=$@ $(OPENROAD) scripts/lef_abstract.tcl 2>&1 | tee $(VIEWS)/lef_abstract.log

$(VIEWS)/$(DESIGN_NAME).spef: $(BUILD)/$(VIEW_STAGE).odb scripts/extract_spef.tcl
	mkdir -p $(VIEWS)
	ODB=$< SPEF=$@ EXTRACTION_RULES=$(RCX_RULES) $(OPENROAD) scripts/extract_spef.tcl 2>&1 | tee $(VIEWS)/extract_spef.log

# each corner in a session of its own
define view_corner
$(VIEWS)/$(DESIGN_NAME)_$(2).spef: $(VIEWS)/$(DESIGN_NAME).spef
	awk -v scale=$(3) '!scaled && /^\*C_UNIT/ {$$$$2 = $$$$2 * scale; scaled = 1} 1' $$< > $$@

$(VIEWS)/$(DESIGN_NAME)_$(2).lib: $(VIEWS)/$(DESIGN_NAME)_$(2).spef constraints/$(KIT)/view.sdc scripts/liberty_views.tcl \
  scripts/view_session.tcl scripts/port_arcs.tcl
	ODB=$(BUILD)/$(VIEW_STAGE).odb SPEF=$$< SDC=constraints/$(KIT)/view.sdc TIMING_CORNER=$(1) CORNER_NAME=$(2) \
	  CLOCK_PORT=$(VIEW_CLOCK) LIBERTY_VIEW=$$@ LIBERTY_VIEW_EARLY=$(VIEWS)/$(DESIGN_NAME)_$(2)_early.lib \
	  $(OPENROAD) scripts/liberty_views.tcl 2>&1 | tee $(VIEWS)/liberty_$(2).log

$(VIEWS)/$(DESIGN_NAME)_$(2)_early.lib: $(VIEWS)/$(DESIGN_NAME)_$(2).lib
	test -s $$@

$(VIEWS)/check/liberty_$(2).log: $(VIEWS)/$(DESIGN_NAME)_$(2).lib $(VIEWS)/$(DESIGN_NAME)_$(2)_early.lib scripts/compare_liberty.tcl scripts/compare_liberty.py \
  scripts/port_arcs.tcl
	mkdir -p $(VIEWS)/check
	ODB=$(BUILD)/$(VIEW_STAGE).odb SPEF=$(VIEWS)/$(DESIGN_NAME)_$(2).spef SDC=constraints/$(KIT)/view.sdc \
	  TIMING_CORNER=$(1) CLOCK_PORT=$(VIEW_CLOCK) ARCS=$(VIEWS)/check/block_$(2).arcs \
	  $(OPENROAD) scripts/compare_liberty.tcl > $(VIEWS)/check/block_$(2).log 2>&1
	$(PYTHON_EXE) scripts/compare_liberty.py wrapper $$< $(VIEWS)/check/$(DESIGN_NAME)_view_$(2).v
	VIEW=$$< VIEW_EARLY=$(VIEWS)/$(DESIGN_NAME)_$(2)_early.lib WRAPPER=$(VIEWS)/check/$(DESIGN_NAME)_view_$(2).v SDC=constraints/$(KIT)/view.sdc CLOCK_PORT=$(VIEW_CLOCK) \
	  ARCS=$(VIEWS)/check/view_$(2).arcs taskset -c $(CPUS) sta -no_init -no_splash -exit scripts/compare_liberty.tcl \
	  > $(VIEWS)/check/view_$(2).log 2>&1
	$(PYTHON_EXE) scripts/compare_liberty.py compare $$< $(VIEWS)/check/block_$(2).arcs $(VIEWS)/check/view_$(2).arcs \
	  $(VIEW_TOLERANCE_PS) > $$@.new; status=$$$$?; tail -3 $$@.new; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv $$@.new $$@.failed; fi; exit $$$$status
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner),$(VIEW_NAME_$(corner)),$(CAPACITANCE_SCALE_$(corner)))))

# hand-off SDC of each mode and corner in plain numbers, each in a session of its own; the copy of the block's
# own SDC that earlier views held is removed, since a top can't read it
define handoff_sdc
$(VIEWS)/$(DESIGN_NAME)_$(3)_$(2).sdc: $(VIEWS)/$(DESIGN_NAME)_$(2).spef constraints/$(KIT)/$(3).sdc \
  scripts/handoff_sdc.tcl scripts/view_session.tcl
	rm -f $(VIEWS)/$(DESIGN_NAME)_$(3).sdc
	ODB=$(BUILD)/$(VIEW_STAGE).odb SPEF=$$< \
	  SDC=constraints/$(KIT)/$(3).sdc TIMING_CORNER=$(1) CORNER_NAME=$(2) HANDOFF_SDC=$$@ \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(VIEWS)/handoff_$(3)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call handoff_sdc,$(corner),$(VIEW_NAME_$(corner)),$(mode)))))

# the hand-off SDC in a fresh session of the netlist against the block's own constraints, port by port
define handoff_check
$(VIEWS)/check/handoff_sdc_$(2).log: $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode)_$(2).sdc) \
  $(VIEWS)/$(DESIGN_NAME).v scripts/check_handoff_sdc.tcl scripts/view_session.tcl
	mkdir -p $(VIEWS)/check
	rm -f $$@ $$@.new $$@.failed; status=0; for mode in $(VIEW_MODES); do \
	  rm -f $(VIEWS)/check/handoff_block_$$$${mode}_$(2).slacks; \
	  ODB=$(BUILD)/$(VIEW_STAGE).odb \
	    SPEF=$(VIEWS)/$(DESIGN_NAME)_$(2).spef SDC=constraints/$(KIT)/$$$$mode.sdc TIMING_CORNER=$(1) \
	    SLACKS=$(VIEWS)/check/handoff_block_$$$${mode}_$(2).slacks $(OPENROAD) scripts/check_handoff_sdc.tcl \
	    > $(VIEWS)/check/handoff_block_$$$${mode}_$(2).log 2>&1 || status=1; \
	  NETLIST=$(VIEWS)/$(DESIGN_NAME).v \
	    SPEF=$(VIEWS)/$(DESIGN_NAME)_$(2).spef \
	    HANDOFF_SDC=$(VIEWS)/$(DESIGN_NAME)_$$$${mode}_$(2).sdc TIMING_CORNER=$(1) \
	    BLOCK_SLACKS=$(VIEWS)/check/handoff_block_$$$${mode}_$(2).slacks TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	    taskset -c $(CPUS) sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl >> $$@.new 2>&1 || status=1; \
	done; grep -E "^(HANDOFF_SDC|worst difference|[0-9]+ block slacks)" $$@.new; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv $$@.new $$@.failed; fi; exit $$$$status
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_check,$(corner),$(VIEW_NAME_$(corner)))))

$(VIEWS)/check/abstract.log: $(VIEWS)/$(DESIGN_NAME).lef $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(DESIGN_NAME)_$(name).lib) \
  scripts/check_abstract.py
	mkdir -p $(VIEWS)/check
	$(PYTHON_EXE) scripts/check_abstract.py $(filter %.lef %.lib,$^) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $@.failed; fi; exit $$status

# the product's array built from the abstract: no overlap, every pin reachable across the keep-out, straps in
# line; ARRAY_PITCH, when given, replaces the pitch derived from the keep-out
ARRAY_PITCH ?=
$(VIEWS)/check/array.log: $(VIEWS)/$(DESIGN_NAME).lef scripts/array_check.tcl FORCE
	mkdir -p $(VIEWS)/check
	rm -f $@ $@.failed
	LEF_VIEW=$< TECH_LEF=$(ARRAY_TECH_LEF) ARRAY="$(ARRAY)" ARRAY_KEEP_OUT=$(ARRAY_KEEP_OUT) ARRAY_STEP=$(ARRAY_STEP) \
	  ARRAY_STRAP_LAYER=$(ARRAY_STRAP_LAYER) ARRAY_PITCH=$(ARRAY_PITCH) $(OPENROAD) scripts/array_check.tcl \
	  > $@.new 2>&1; \
	  status=$$?; grep -vE "^\[INFO ODB" $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $@.failed; fi; exit $$status

array: $(VIEWS)/check/array.log

# pin tables of the abstract for the integration notes; RUN_NAME names the build in the generated line
RUN_NAME ?=
pin_table: $(VIEWS)/$(DESIGN_NAME).lef scripts/pin_table.py
	mkdir -p doc/generated
	$(PYTHON_EXE) scripts/pin_table.py $< doc/generated/pins_$(KIT).rst $(RUN_NAME)

views: $(VIEW_FILES) $(VIEWS)/check/abstract.log $(foreach name,$(VIEW_NAMES),$(VIEWS)/check/liberty_$(name).log) \
  $(foreach name,$(VIEW_NAMES),$(VIEWS)/check/handoff_sdc_$(name).log) $(VIEWS)/check/array.log

# insertion delay and skew at the register clock pins of a stage, every corner; the views' parasitics once routed
CLOCK_STAGE ?= $(VIEW_STAGE)
clock_spef = $(if $(filter $(VIEW_STAGE),$(CLOCK_STAGE)),$(VIEWS)/$(DESIGN_NAME)_$(VIEW_NAME_$(1)).spef)
clock: $(foreach corner,$(VIEW_CORNERS),$(call clock_spef,$(corner)))
	status=0; $(foreach corner,$(VIEW_CORNERS),\
	  ODB=$(BUILD)/$(CLOCK_STAGE).odb SPEF=$(call clock_spef,$(corner)) SDC=constraints/$(KIT)/func.sdc \
	  TIMING_CORNER=$(corner) CLOCK_PORT=$(VIEW_CLOCK) CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
	  CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) $(OPENROAD) scripts/clock_tree.tcl \
	  > $(BUILD)/clock_$(CLOCK_STAGE)_$(corner).log 2>&1 || status=1; \
	  grep -E "^(clock |insertion|skew|slew|CLOCK )" $(BUILD)/clock_$(CLOCK_STAGE)_$(corner).log;) exit $$status

# release 1.4: the bypass change as an ECO on release 1.3's routed database of the level (build/flow/KIT), built
# in build/bypass/KIT: the patched RTL synthesized for the equivalence check, the ECO stage, its stream-out,
# sign-off and the own checks
BYPASS_FROM ?= build/flow/$(KIT)
BYPASS_BUILD ?= build/bypass/$(KIT)
BYPASS_VERILOG = $(patsubst $(PROJECT_ROOT)/rtl/%,$(abspath build/bypass/src)/rtl/%,$(VERILOG_FILES))
BYPASS_INPUTS = eco/bypass/$(KIT).tcl flow/scripts/bypass_eco.tcl flow/scripts/bypass_route.tcl flow/scripts/bypass_check.tcl \
  flow/scripts/eco_route.tcl flow/scripts/load.tcl flow/scripts/routing.tcl flow/scripts/report_stage.tcl \
  scripts/extract_spef.tcl flow/$(KIT)/stages.mk flow/$(KIT)/eco.mk $(RC_TCL) $(SDC_FILE)
# layers that the change may wire: the two lowest routing layers and the pins' layer, with the vias between them
BYPASS_ROUTING_LAYERS_asap7 = M2-M3
BYPASS_LAYERS_asap7 = M1 M2 M3
BYPASS_ROUTING_LAYERS_ihp = Metal2-Metal3
BYPASS_LAYERS_ihp = Metal1 Metal2 Metal3

.PHONY: bypass_synth bypass_eco bypass_signoff

$(BYPASS_BUILD)/7_bypass.sum: $(BYPASS_INPUTS) FORCE
	@mkdir -p $(BYPASS_BUILD)
	@sha256sum $(BYPASS_INPUTS) $(BYPASS_FROM)/6_final.sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BYPASS_BUILD)/7_bypass.odb: $(BYPASS_BUILD)/7_bypass.sum
	BUILD_DIR=$(abspath $(BYPASS_BUILD)) BYPASS_START=$(abspath $(BYPASS_FROM))/6_final.odb \
	  BYPASS_SPEF=$(abspath $(BYPASS_FROM))/6_final.spef BYPASS_RECIPE=eco/bypass/$(KIT).tcl \
	  BYPASS_ROUTING_LAYERS=$(BYPASS_ROUTING_LAYERS_$(KIT)) BYPASS_LAYERS="$(BYPASS_LAYERS_$(KIT))" \
	  $(OPENROAD) flow/scripts/bypass_eco.tcl 2>&1 | tee $(BYPASS_BUILD)/7_bypass.log

$(BYPASS_BUILD)/7_bypass.gds: $(BYPASS_BUILD)/7_bypass.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BYPASS_BUILD)/stream/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BYPASS_BUILD)/stream \
	  --map-files $(STREAM_MAPS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BYPASS_BUILD)/stream/7_bypass.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BYPASS_BUILD)/stream/7_bypass.gds \
	  -rd tech_file=$(BYPASS_BUILD)/stream/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BYPASS_BUILD)/7_bypass_gds.log
	mv $(BYPASS_BUILD)/stream/7_bypass.gds $@

bypass_eco: $(BYPASS_BUILD)/7_bypass.odb $(BYPASS_BUILD)/7_bypass.gds

# the patched RTL through the same synthesis, for the equivalence check
bypass_synth: bypass_src
	$(MAKE) KIT=$(KIT) BUILD=$(BYPASS_BUILD) VERILOG_FILES="$(BYPASS_VERILOG)" $(BYPASS_BUILD)/1_synth.odb

# the own checks read files of the release it changes: the floorplan, the scan chains and the synthesis figures
bypass_signoff: bypass_synth bypass_eco
	test "$(abspath $(BYPASS_BUILD))" = "$(abspath build/bypass/$(KIT))" || \
	  { echo "signoff/xpic_$(KIT)_bypass.toml reads build/bypass/$(KIT), not $(BYPASS_BUILD)"; exit 1; }
	for file in 2_2_floorplan.odb scan_chains.txt spare_islands.txt; do \
	  ln -sfn $(abspath $(BYPASS_FROM))/$$file $(BYPASS_BUILD)/$$file; done
	status=0; signoff run signoff/xpic_$(KIT)_bypass.toml $(RECORD) --out build/signoff/bypass_$(KIT) || status=1; \
	  $(MAKE) -k KIT=$(KIT) BUILD=$(BYPASS_BUILD) OWN_STAGE=7_bypass \
	    SPARE_USED_FILE=$(abspath $(BYPASS_BUILD))/7_bypass_spares.txt own_checks || status=1; \
	  $(PYTHON_EXE) scripts/compare_lef_pins.py $(BYPASS_FROM)/views/$(DESIGN_NAME).lef \
	    $(BYPASS_BUILD)/views/$(DESIGN_NAME).lef || status=1; exit $$status

# the bypass ECO's changed nets over the spare islands; tapped nets show only the wiring that release 1.3 lacks
.PHONY: bypass_picture
bypass_picture:
	ODB=$(BYPASS_BUILD)/7_bypass.odb PLAN=$(BYPASS_BUILD)/7_bypass_plan.txt SPARES=$(BYPASS_BUILD)/7_bypass_spares.txt \
	  START_ODB=$(abspath $(BYPASS_FROM))/6_final.odb WIRES=$(BYPASS_BUILD)/7_bypass_wires.txt \
	  $(OPENROAD) scripts/eco_wires.tcl 2>&1 | tee $(BYPASS_BUILD)/7_bypass_wires.log
	$(PYTHON_EXE) scripts/eco_picture.py $(BYPASS_BUILD)/7_bypass_wires.txt $(BYPASS_BUILD)/7_bypass_changes.png \
	  "$(DESIGN_NAME)_$(KIT) $(RUN_NAME) bypass ECO: changed nets"
