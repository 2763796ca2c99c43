SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

KIT ?= asap7
include flow/$(KIT)/config.mk flow/$(KIT)/stages.mk flow/$(KIT)/views.mk
PYTHON_EXE ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif

BUILD ?= build/flow/$(KIT)
export BUILD_DIR := $(abspath $(BUILD))
THREADS ?= 8
CPUS ?= 0-7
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
$(call stamp,$(1),$(2) flow/$(KIT)/stages.mk flow/scripts/load.tcl $(SDC_FILE) $(3))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1).log
endef

.PHONY: FORCE synth scan floorplan pins pdn global_place stitch place report image check early picture function ci clean

# synthesis by ORFS
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

$(eval $(call stamp,1_synth,$(VERILOG_FILES) flow/$(KIT)/config.mk $(SDC_FILE)))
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
$(eval $(call stage,3_2_stitch,$(BUILD)/3_1_global_place.sum,flow/scripts/stitch.tcl))
$(eval $(call stage,3_place,$(BUILD)/3_2_stitch.sum,flow/scripts/place.tcl))

$(BUILD)/2_1_scan.odb: $(BUILD)/1_synth.odb
$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb
$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_floorplan.odb
$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_pins.odb
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_pdn.odb
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_place.odb: $(BUILD)/3_2_stitch.odb

scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_2_floorplan.odb
pins: $(BUILD)/2_3_pins.odb
pdn: $(BUILD)/2_4_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
stitch: $(BUILD)/3_2_stitch.odb
place: $(BUILD)/3_place.odb

# timing of a placed database in a sign-off mode, by corner
MODE ?= func
STAGE ?= 3_place
REPORT_CORNER ?= slow
report:
	MODE=$(MODE) STAGE=$(STAGE) TIMING_CORNER=$(REPORT_CORNER) $(OPENROAD) $(or $(SCRIPT),flow/scripts/report.tcl) 2>&1 | tee $(BUILD)/$(STAGE)_$(MODE)_$(REPORT_CORNER).log

# picture of a database, no display needed
image: $(BUILD)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(OPENROAD) flow/scripts/image.tcl

# floorplan and scan targets of the placed database
check: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb STAGES=flow/$(KIT)/stages.mk $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# picture of the placed layout
picture: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb DEF=$(BUILD)/3_place.def $(OPENROAD) flow/scripts/write_def.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png $(PICTURE_LEFS)

# constraints and taps of the placed database in every mode and corner
early: $(BUILD)/3_place.odb
	signoff run signoff/xpic_$(KIT).toml --early $(BUILD)/3_place.odb --out build/signoff/early_$(KIT)

# bench, coverage and mutants on the RTL
function:
	signoff run signoff/xpic_asap7.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function_asap7
	signoff run signoff/xpic_ihp.toml --only lock,design,bench -j 2 --out build/signoff/function_ihp

# the checks of every landing: function, then both kits placed side by side on their own cores
ci: function
	mkdir -p build
	$(MAKE) KIT=asap7 THREADS=7 CPUS=0-6 place check early > build/ci_asap7.log 2>&1 & asap7=$$!; \
	$(MAKE) KIT=ihp THREADS=7 CPUS=7-13 place check early > build/ci_ihp.log 2>&1 & ihp=$$!; \
	wait $$asap7; asap7_status=$$?; wait $$ihp; ihp_status=$$?; \
	grep -hE "^(ok|FAIL) |CHECK|^(PASS|FAIL|ERROR) |SIGNOFF|worst slack|tns max|Design area" build/ci_asap7.log build/ci_ihp.log; \
	echo "asap7 flow exit $$asap7_status, ihp flow exit $$ihp_status"; \
	test $$asap7_status -eq 0 -a $$ihp_status -eq 0

clean:
	rm -rf $(BUILD)
