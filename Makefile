FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base
FLOW_BUILD ?= build/flow
ORFS_WORK ?= build/orfs
SDC ?= constraints/dmap.sdc
RTL_FILES ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME
export FLOW_BUILD
export NUM_CORES
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: help setup synth floorplan place ci-flow early check-floorplan clean-flow

help:
	@echo "make setup            remove the withdrawn memory shape from the installed kit"
	@echo "make synth            synthesis (ORFS) into $(ORFS_WORK)"
	@echo "make floorplan        floorplan, macros, pins, power grid and scan flops"
	@echo "make place            global placement, scan chains, repair and detailed placement"
	@echo "make ci-flow          through global placement and scan chains, with the CI checks"
	@echo "make early            signoff --early on the placed database"
	@echo "make check-floorplan  floorplan and scan targets on the placed database"

# SETUP

setup:
	bash scripts/setup_platform.sh

# SYNTHESIS
# DONT_USE_CELLS goes on the command line because the platform overwrites it. DFFHQx4 has no
# scan twin, and RVT and SLVT are kept out of mapping.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL
SYNTH_RESULTS = $(ORFS_WORK)/results/asap7/dmap/$(VARIANT)
SYNTH_ODB = $(SYNTH_RESULTS)/1_synth.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(CURDIR)/$(SDC) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

synth: $(SYNTH_ODB)

# Synthesis takes only the clock period from the constraints, which config.mk holds.
$(SYNTH_ODB): $(RTL_FILES) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

# OWN STAGES
# Each stage reads the database of the one before and writes its own, so a run restarts
# from the last good stage. Constraints steer placement and repair only.
STAGE_SCRIPTS = flow/settings.tcl flow/load.tcl
TIMING_INPUTS = $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc)

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	INPUT_ODB=$(1) OUTPUT_ODB=$(2) /usr/bin/time -f "$(3): %e s elapsed, %M kB" \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/$(3).log flow/$(3).tcl
endef

$(FLOW_BUILD)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$<,$@,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$<,$@,macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$<,$@,pins)

$(FLOW_BUILD)/2_4_power.odb: $(FLOW_BUILD)/2_3_pins.odb flow/power.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$<,$@,power)

$(FLOW_BUILD)/2_5_scan_flops.odb: $(FLOW_BUILD)/2_4_power.odb flow/scan_flops.tcl $(STAGE_SCRIPTS)
	$(call run_stage,$<,$@,scan_flops)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_scan_flops.odb flow/global_place.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,global_place)

$(FLOW_BUILD)/3_2_scan_chains.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_chains.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,scan_chains)

$(FLOW_BUILD)/3_3_detail_place.odb: $(FLOW_BUILD)/3_2_scan_chains.odb flow/detail_place.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,detail_place)

floorplan: $(FLOW_BUILD)/2_5_scan_flops.odb

place: $(FLOW_BUILD)/3_3_detail_place.odb

# CHECKS

ci-flow: $(FLOW_BUILD)/3_2_scan_chains.odb
	$(call run_stage,$<,,ci_checks)

PLACED_ODB ?= $(FLOW_BUILD)/3_2_scan_chains.odb

early: $(PLACED_ODB)
	signoff run signoff/dmap.toml -j $(NUM_CORES) --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	INPUT_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# TEST CASES
# The cases are generated from the reference model and committed. check-cases regenerates
# them in the build folder and fails if the committed ones differ.
.PHONY: cases check-cases check-floorplan-bad picture

cases:
	python3 model/gen_cases.py --output tests/cases

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --output build/cases
	diff -r --exclude=floorplan_bad tests/cases build/cases

# The floorplan check must fail on a damaged copy of the placed database.
check-floorplan-bad: $(PLACED_ODB)
	INPUT_ODB=$(PLACED_ODB) OUTPUT_ODB=$(FLOW_BUILD)/floorplan_bad.odb \
		openroad -exit -no_init tests/cases/floorplan_bad/damage.tcl
	if INPUT_ODB=$(FLOW_BUILD)/floorplan_bad.odb openroad -exit -no_init -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl; then \
		echo "check-floorplan-bad: the check passed a damaged database"; exit 1; \
	else \
		echo "check-floorplan-bad: the check failed the damaged database, as it must"; \
	fi

# LAYOUT PICTURE
PYTHON_EXE ?= /opt/eda/bin/python3
PICTURE_ODB ?= $(FLOW_BUILD)/3_3_detail_place.odb
PICTURE ?= runs/placed.png

picture: $(PICTURE_ODB)
	INPUT_ODB=$(PICTURE_ODB) OUTPUT_BOXES=$(FLOW_BUILD)/boxes.txt \
		openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/boxes.txt $(PICTURE)
