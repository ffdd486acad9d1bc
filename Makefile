SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
# Every stage runs with eight threads, because routing and repair repeat exactly only at one
# thread count. A command-line NUM_CORES is ignored.
override NUM_CORES := 8
VARIANT ?= base
FLOW_BUILD ?= build/flow
ORFS_WORK ?= build/orfs
SDC ?= constraints/dmap.sdc
RTL_FILES ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PYTHON_EXE ?= /opt/eda/bin/python3

export FLOW_HOME
export FLOW_BUILD
export NUM_CORES
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: help setup synth floorplan place cts route final gds ci-flow early check-floorplan clean-flow

help:
	@echo "make setup            remove the withdrawn memory shape from the installed kit"
	@echo "make synth            synthesis (ORFS) into $(ORFS_WORK)"
	@echo "make floorplan        floorplan, macros, pins, power grid and scan flops"
	@echo "make place            global placement, scan chains, repair and detailed placement"
	@echo "make cts              clock trees, memories' clocks and timing repair"
	@echo "make route            global routing, fill, detailed routing and the routed repair"
	@echo "make final            final database, netlist, DEF and SPEF per corner"
	@echo "make gds              the GDS, with the memories as black boxes"
	@echo "make views            abstract, Liberty and SPEF per corner, netlists and SDC per mode in $(VIEWS)"
	@echo "make pins             the pin order, from the final database"
	@echo "make check-views      the abstract and timing models against the DEF and flat timing"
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
	bash scripts/stage_stamp.sh record $@ $^

# OWN STAGES
# Each stage reads the database of the one before and writes its own, so a run restarts
# from the last good stage. Constraints steer placement and repair only.
STAGE_SCRIPTS = flow/settings.tcl flow/load.tcl
TIMING_INPUTS = $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc)

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	INPUT_ODB=$(1) OUTPUT_ODB=$(2) $(4) /usr/bin/time -f "$(3): %e s elapsed, %M kB" \
		openroad -exit -no_init -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/$(3).log flow/$(3).tcl
	$(if $(filter %.odb,$@),bash scripts/stage_stamp.sh record $@ $^)
endef

# RESTARTS
# A stage whose inputs have the same content as at its last run is dated ahead of them, so
# that a fresh checkout of the same files restarts nothing.
STAMPS = $(SYNTH_ODB).inputs $(wildcard build/eco/src/applied.inputs build/eco/flow/*.inputs) $(sort $(wildcard $(FLOW_BUILD)/*.odb.inputs)) $(wildcard $(FLOW_BUILD)/*.gds.inputs)
REFRESHED := $(shell bash scripts/stage_stamp.sh refresh $(STAMPS))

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

$(FLOW_BUILD)/4_1_clock_tree.odb: $(FLOW_BUILD)/3_3_detail_place.odb flow/clock_tree.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,clock_tree)

$(FLOW_BUILD)/4_2_macro_clocks.odb: $(FLOW_BUILD)/4_1_clock_tree.odb flow/macro_clocks.tcl flow/port_clocks.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,macro_clocks)

# Each memory's clock is delayed where its read data misses hold at SS, while its inputs keep
# 40 ps of hold slack at FF. The stage fails if any memory ends under that.
$(FLOW_BUILD)/4_2_memory_delay.odb: $(FLOW_BUILD)/4_2_macro_clocks.odb flow/memory_delay.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,memory_delay)

# SCAN_LEAF_ORDER=tree puts each chain's middle leaves in clock-tree order (closure run I, not
# released); the default, first, is release 1.1's order. The setting is kept in a file whose
# date moves only when it changes, so that a change restarts the repair after the tree.
SCAN_LEAF_ORDER ?= first
SCAN_LEAF_SETTING = $(FLOW_BUILD)/scan_leaf_order.setting

.PHONY: scan-leaf-setting
$(SCAN_LEAF_SETTING): scan-leaf-setting
	@mkdir -p $(FLOW_BUILD)
	@echo "$(SCAN_LEAF_ORDER)" | cmp -s - $@ || echo "$(SCAN_LEAF_ORDER)" > $@

$(FLOW_BUILD)/4_3_cts_repair.odb: $(FLOW_BUILD)/4_2_memory_delay.odb flow/cts_repair.tcl flow/scan_order.tcl \
		$(SCAN_LEAF_SETTING) $(TIMING_INPUTS)
	$(call run_stage,$<,$@,cts_repair,SCAN_LEAF_ORDER=$(SCAN_LEAF_ORDER))

# Shift's hold misses, which func's constraints waive, are repaired in a session of their own.
$(FLOW_BUILD)/4_4_shift_hold.odb: $(FLOW_BUILD)/4_3_cts_repair.odb flow/shift_hold.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,shift_hold)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_4_shift_hold.odb flow/global_route.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,global_route)

# Fill and decaps go in before detailed routing, so that the router sees their shapes.
$(FLOW_BUILD)/5_2_fill.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/fill.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,fill)

$(FLOW_BUILD)/5_3_detail_route.odb: $(FLOW_BUILD)/5_2_fill.odb flow/detail_route.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,detail_route)

# Setup, hold and the electrical limits are repaired once more on the extracted wires at SS,
# TT and FF, and the design routed again, in up to two rounds. Each mode is then reported on
# the ECO's own extraction.
ALL_CORNERS = ss tt ff

MODE_REPORT = CORNERS="$(ALL_CORNERS)" REPORT_STEM=eco SPEF_FILE=$(FLOW_BUILD)/5_4_eco.spef \
	INPUT_ODB=$(FLOW_BUILD)/5_4_eco.odb openroad -exit -no_init -threads $(NUM_CORES)

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_detail_route.odb flow/eco.tcl flow/clock_slew.tcl flow/port_arrival.tcl flow/port_references.tcl flow/extract_child.tcl flow/gap_fill.tcl \
		flow/mode_report.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,$@,eco,CORNERS="$(ALL_CORNERS)")
	REPORT_MODE=func $(MODE_REPORT) -log $(FLOW_BUILD)/logs/eco_func.log flow/mode_report.tcl
	REPORT_MODE=shift $(MODE_REPORT) -log $(FLOW_BUILD)/logs/eco_shift.log flow/mode_report.tcl

# The final stage writes 6_final.odb, .v, .def and one SPEF per corner beside it.
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_4_eco.odb flow/final.tcl $(TIMING_INPUTS)
	$(call run_stage,$<,,final,CORNERS="$(ALL_CORNERS)")

# GDS
# The layout is streamed from the DEF with the cells' own GDS. The memories have no layout in
# the kit, so they stay empty cells (black boxes), which GDS_ALLOW_EMPTY admits. The technology
# file's LEF paths count from the DEF's folder.
$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb
	test -f $@

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s elapsed, %M kB" klayout -zz \
		-rd design_name=dmap -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || \
		{ tail -20 $(FLOW_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	grep -E "ERROR|WARNING" $(FLOW_BUILD)/logs/gds.log || true
	bash scripts/stage_stamp.sh record $@ $^

cts: $(FLOW_BUILD)/4_4_shift_hold.odb

route: $(FLOW_BUILD)/5_4_eco.odb

final: $(FLOW_BUILD)/6_final.odb

gds: $(FLOW_BUILD)/6_final.gds

floorplan: $(FLOW_BUILD)/2_5_scan_flops.odb

place: $(FLOW_BUILD)/3_3_detail_place.odb

# HAND-OFF VIEWS
# The views come from the final database and its extracted parasitics. Each corner's timing
# model and each mode's constraints have a session of their own.
VIEWS_ODB ?= $(FLOW_BUILD)/6_final.odb
VIEWS ?= build/views
VIEWS_STEM = $(basename $(VIEWS_ODB))
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS)/dmap.lef $(VIEWS)/dmap.v $(VIEWS)/dmap_powered.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dmap_$(corner).lib $(VIEWS)/dmap_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/dmap_$(mode).sdc)

# Timing models and abstracts come out the same at any thread count, so the views may take
# fewer threads than the stages.
VIEW_THREADS ?= $(NUM_CORES)
view_session = NUM_CORES=$(VIEW_THREADS) /usr/bin/time -f "$(1): %e s elapsed, %M kB" \
	openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) -log $(VIEWS)/logs/$(1).log

.PHONY: views pins check-views check-views-bad

views: $(VIEW_FILES)

pins: $(VIEWS)/dmap_pins.csv

# COMMITTED VIEWS
# The abstract, the timing models and the pin order of the signed-off run are committed under
# views/, and the sign-off run's [[rebuilt]] entries prove each equal to what the flow builds.
# Run this only after a sign-off run passes, and commit its output with that run's record.
COMMITTED_VIEWS = $(VIEWS)/dmap.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dmap_$(corner).lib) $(VIEWS)/dmap_pins.csv

.PHONY: commit-views
commit-views: $(COMMITTED_VIEWS)
	mkdir -p views
	cp $^ views/

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_STEM)_$(corner).spef): $(VIEWS_ODB)
	test -f $@

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/dmap.lef: $(VIEWS_ODB) flow/abstract.tcl flow/settings.tcl | $(VIEWS)/logs
	INPUT_ODB=$(VIEWS_ODB) VIEWS=$(VIEWS) $(call view_session,abstract) flow/abstract.tcl

# The constraints' port drivers are left out of the timing models, which the top drives itself.
$(VIEWS)/dmap_%.lib: $(VIEWS_ODB) $(VIEWS_STEM)_%.spef flow/timing_views.tcl $(TIMING_INPUTS) | $(VIEWS)/logs
	CORNERS=$* SPEF_FILE=$(VIEWS_STEM)_$*.spef INPUT_ODB=$(VIEWS_ODB) VIEWS=$(VIEWS) \
		$(call view_session,timing_$*) flow/timing_views.tcl

$(VIEWS)/dmap.v: $(VIEWS_STEM).v | $(VIEWS)/logs
	cp $< $@

$(VIEWS)/dmap_powered.v: $(VIEWS_ODB) flow/netlist_views.tcl | $(VIEWS)/logs
	INPUT_ODB=$(VIEWS_ODB) OUTPUT_NETLIST=$@ $(call view_session,netlist_powered) flow/netlist_views.tcl

$(VIEWS)/dmap_%.spef: $(VIEWS_STEM)_%.spef | $(VIEWS)/logs
	cp $< $@

# Each mode's constraints are written out whole, as a top reads them, from the slow and fast
# corners' parasitics.
$(VIEWS)/dmap_%.sdc: $(VIEWS_ODB) $(VIEWS_STEM)_ss.spef $(VIEWS_STEM)_ff.spef flow/constraint_views.tcl \
		$(TIMING_INPUTS) | $(VIEWS)/logs
	MODE=$* SPEF_STEM=$(VIEWS_STEM) INPUT_ODB=$(VIEWS_ODB) VIEWS=$(VIEWS) \
		$(call view_session,constraints_$*) flow/constraint_views.tcl

$(VIEWS)/dmap_pins.csv: $(VIEWS_ODB) flow/pin_order.tcl | $(VIEWS)/logs
	INPUT_ODB=$(VIEWS_ODB) OUTPUT_PINS=$@ $(call view_session,pin_order) flow/pin_order.tcl

# VIEW CHECK
# The abstract and the timing models are read as a top reads them, and compared with the final
# DEF's pins and with flat timing of the block's netlist and parasitics at SS and FF.
VIEW_DEF ?= $(VIEWS_STEM).def
VIEW_CHECK = VIEW_THREADS=$(VIEW_THREADS) tclsh scripts/check_views.tcl

check-views: $(VIEW_FILES) $(VIEW_DEF)
	$(VIEW_CHECK) $(VIEWS) $(VIEW_DEF) $(VIEWS)/check

# A copy of the views gets one LEF pin moved and one Liberty arc changed. The check must fail
# with status 1 and name both.
check-views-bad: $(VIEW_FILES) $(VIEW_DEF)
	rm -rf $(VIEWS)/bad
	tclsh tests/cases/views_bad/damage.tcl $(VIEWS) $(VIEWS)/bad
	$(VIEW_CHECK) $(VIEWS)/bad $(VIEW_DEF) $(VIEWS)/bad/check; test $$? -eq 1
	grep -Eq '^pin llr_valid: .*MISS$$' $(VIEWS)/bad/check/report.txt
	grep -Eq '^ss +bin_data\[5\] +setup +rise .*MISS$$' $(VIEWS)/bad/check/report.txt
	@echo "check-views-bad: the check failed the damaged views on both damages, as it must"

# INTEGRATION FIGURES
# The tables of doc/integration.rst: the check's flat figures at SS and FF, and a flat session at
# TT for the insertion delay and port figures at TT. Run after check-views.
.PHONY: integration-tables

$(VIEWS)/check/flat_tt.txt: $(VIEW_FILES)
	NUM_CORES=$(VIEW_THREADS) SIDE=flat CORNER=tt VIEWS=$(VIEWS) OUTPUT=$@ openroad -exit -no_init \
		-no_splash -threads $(VIEW_THREADS) -log $(VIEWS)/logs/flat_tt.log scripts/view_timing.tcl

integration-tables: $(VIEWS)/check/flat_tt.txt
	python3 scripts/integration_tables.py $(VIEWS)/check

# CHECKS

ci-flow: $(FLOW_BUILD)/3_2_scan_chains.odb
	$(call run_stage,$<,,ci_checks)

PLACED_ODB ?= $(FLOW_BUILD)/3_2_scan_chains.odb

early: $(PLACED_ODB)
	signoff run signoff/dmap.toml -j $(NUM_CORES) --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	INPUT_ODB=$(PLACED_ODB) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Own checks of the specification's targets. Each bad target passes only when its check ran
# and failed on the bad input, with status 1.
.PHONY: check-reset-x check-reset-x-bad check-slvt check-slvt-bad check-withdrawn check-withdrawn-bad

SLVT_ODB ?= $(FLOW_BUILD)/6_final.odb
SLVT_SHARE = openroad -exit -no_init -no_splash -threads 1 scripts/slvt_share.tcl
WITHDRAWN_FILES ?= $(wildcard $(SYNTH_RESULTS)/*.v $(SYNTH_RESULTS)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.odb \
	$(FLOW_BUILD)/*.gds $(VIEWS)/*.v)

check-reset-x:
	bash scripts/reset_x.sh

check-reset-x-bad:
	for case in tests/cases/reset_x_bad/*/; do \
		bash scripts/reset_x.sh $$case; test $$? -eq 1 || exit 1; \
	done
	@echo "check-reset-x-bad: the check failed every bad case, as it must"

check-slvt: $(SLVT_ODB)
	INPUT_ODB=$(SLVT_ODB) $(SLVT_SHARE)

check-slvt-bad: $(SLVT_ODB)
	mkdir -p build/checks/slvt
	INPUT_ODB=$(SLVT_ODB) OUTPUT_ODB=build/checks/slvt/slvt_bad.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/slvt_bad/damage.tcl
	INPUT_ODB=build/checks/slvt/slvt_bad.odb $(SLVT_SHARE); test $$? -eq 1
	@echo "check-slvt-bad: the check failed the damaged database, as it must"

check-withdrawn:
	bash scripts/withdrawn_search.sh $(WITHDRAWN_FILES)

check-withdrawn-bad:
	mkdir -p build/checks/withdrawn_bad
	OUTPUT_ODB=build/checks/withdrawn_bad/withdrawn.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/withdrawn_bad/make_odb.tcl
	$(PYTHON_EXE) tests/cases/withdrawn_bad/make_gds.py build/checks/withdrawn_bad/withdrawn.gds
	for file in tests/cases/withdrawn_bad/dmap_table_ram.v build/checks/withdrawn_bad/withdrawn.odb \
		build/checks/withdrawn_bad/withdrawn.gds; do \
		bash scripts/withdrawn_search.sh $$file; test $$? -eq 1 || exit 1; \
	done
	@echo "check-withdrawn-bad: the search found the shape in every bad file, as it must"

# The memory clock delay stage must fail on a copy of the memory clock database in which one
# table macro's clock comes late through buffers that the stage does not own, and write no
# database.
.PHONY: check-memory-delay-bad

MEMORY_DELAY_BAD ?= build/checks/memory_delay

check-memory-delay-bad: $(FLOW_BUILD)/4_2_macro_clocks.odb
	mkdir -p $(MEMORY_DELAY_BAD)/reports
	rm -f $(MEMORY_DELAY_BAD)/memory_delay_bad.odb
	INPUT_ODB=$< OUTPUT_ODB=$(MEMORY_DELAY_BAD)/macro_clocks_bad.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/memory_delay_bad/damage.tcl
	FLOW_BUILD=$(MEMORY_DELAY_BAD) INPUT_ODB=$(MEMORY_DELAY_BAD)/macro_clocks_bad.odb \
		OUTPUT_ODB=$(MEMORY_DELAY_BAD)/memory_delay_bad.odb openroad -exit -no_init -no_splash \
		-threads $(NUM_CORES) flow/memory_delay.tcl > $(MEMORY_DELAY_BAD)/memory_delay.log 2>&1; test $$? -eq 1
	grep -E '^memory_delay: FAIL, 1 memories under 40 ps .*gen_lane\[1\]\.u_lane/u_estimator/gen_table\[0\]' \
		$(MEMORY_DELAY_BAD)/memory_delay.log
	test ! -f $(MEMORY_DELAY_BAD)/memory_delay_bad.odb
	@echo "check-memory-delay-bad: the stage failed on the late memory clock, as it must"

# Every chain of a gate-level netlist must shift in shift mode, with the length and inversions
# traced in that netlist. Chain 7 of the bad copy traces cleanly, so it must fail in simulation.
.PHONY: check-scan check-scan-bad

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_BUILD ?= build/scan_sim

check-scan: $(SCAN_NETLIST)
	bash scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD)/check

check-scan-bad: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	SCAN_NETLIST=$(SCAN_NETLIST) DAMAGED_NETLIST=$(SCAN_BUILD)/scan_bad.v \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_bad/damage.tcl
	bash scripts/scan_shift.sh $(SCAN_BUILD)/scan_bad.v $(SCAN_BUILD)/bad; test $$? -eq 1
	grep -q '^chain  7 .*FAIL' $(SCAN_BUILD)/bad/simulation.log
	@echo "check-scan-bad: the check failed the damaged netlist, as it must"

# HOLD BUFFER CENSUS
# Counts the hold buffers of a database by the class of pin that they serve, with their area
# and power at one corner. With HOLD_SPEF empty the wires are estimated from placement, which
# counts a stage before routing (HOLD_ODB=$(FLOW_BUILD)/4_3_cts_repair.odb HOLD_SPEF=
# HOLD_CORNER=ss after the tree).
.PHONY: hold-census

HOLD_ODB ?= $(FLOW_BUILD)/6_final.odb
HOLD_SPEF ?= $(FLOW_BUILD)/6_final_ff.spef
HOLD_CORNER ?= ff
HOLD_THREADS ?= 4

hold-census: $(HOLD_ODB) $(HOLD_SPEF)
	INPUT_ODB=$(HOLD_ODB) $(if $(HOLD_SPEF),SPEF_FILE=$(HOLD_SPEF)) CORNERS=$(HOLD_CORNER) \
		openroad -exit -no_init -no_splash -threads $(HOLD_THREADS) scripts/hold_census.tcl

# MEMORY INPUT HOLD
# Each memory's worst input hold slack on the routed block, with the final stage's extracted
# wires, one corner per session. The stage before routing keeps 40 ps at FF, and this shows
# how much of it the routed block keeps.
.PHONY: memory-hold

MEMORY_HOLD_ODB ?= $(FLOW_BUILD)/6_final.odb
MEMORY_HOLD ?= $(FLOW_BUILD)/reports/memory_hold
MEMORY_HOLD_CORNERS = ff ss tt

memory-hold: $(MEMORY_HOLD_ODB)
	mkdir -p $(MEMORY_HOLD)
	for corner in $(MEMORY_HOLD_CORNERS); do \
		INPUT_ODB=$(MEMORY_HOLD_ODB) SPEF_FILE=$(basename $(MEMORY_HOLD_ODB))_$$corner.spef CORNERS=$$corner \
			OUTPUT=$(MEMORY_HOLD)/$$corner.txt openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
			scripts/memory_hold.tcl > $(MEMORY_HOLD)/$$corner.log 2>&1 || \
			{ grep FAIL $(MEMORY_HOLD)/$$corner.log; exit 1; }; \
		tail -n 1 $(MEMORY_HOLD)/$$corner.log; \
	done
	LC_ALL=C join --header $(MEMORY_HOLD)/ff.txt $(MEMORY_HOLD)/ss.txt | LC_ALL=C join --header - $(MEMORY_HOLD)/tt.txt | \
		column -t | tee $(MEMORY_HOLD)/table.txt

# SIGN-OFF
# The sign-off command judges the final layout, then the project's own checks run, each one
# whatever the others gave. Both verdicts are printed, and either failing fails the target.
OWN_CHECKS = check-floorplan-final check-floorplan-bad check-scan check-scan-bad check-reset-x \
	check-reset-x-bad check-slvt check-slvt-bad check-withdrawn check-withdrawn-bad check-views \
	check-views-bad

.PHONY: signoff own-checks check-floorplan-final

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, to be committed.
# SIGNOFF_ARGS=--release applies the release bars (no open item may remain); 'make release'
# is that run: one 'make signoff' from a clean checkout, with --release on the sign-off run.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(NUM_CORES)

# 'make release' builds release 1.2 from the patched sources and gives it its sign-off run with
# --release and its own checks (scripts/release.sh). Release 1.1 is built from its own commit.
.PHONY: release
release:
	bash scripts/release.sh

# The views are built first, because the sign-off run compares the committed ones with them.
signoff: $(FLOW_BUILD)/6_final.gds $(VIEW_FILES) $(VIEWS)/dmap_pins.csv
	signoff run signoff/dmap.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/signoff.out; \
		signoff_status=$${PIPESTATUS[0]}; \
		$(MAKE) --no-print-directory own-checks; own_status=$$?; \
		tail -n 1 $(FLOW_BUILD)/signoff.out; \
		test $$signoff_status -eq 0 -a $$own_status -eq 0

own-checks:
	bash scripts/own_checks.sh $(OWN_CHECKS)

check-floorplan-final: $(FLOW_BUILD)/6_final.odb
	INPUT_ODB=$(FLOW_BUILD)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# TEST CASES
# The cases are generated from the reference model and committed. check-cases regenerates
# them in the build folder and fails if the committed ones differ. The ECO's llr_sign case
# comes from the patched model, and eco-src checks it.
.PHONY: cases check-cases check-floorplan-bad picture

cases:
	python3 model/gen_cases.py --output tests/cases

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --output build/cases
	diff -r --exclude='*_bad' --exclude=llr_sign tests/cases build/cases

# The floorplan check must fail on a damaged copy of the placed database.
check-floorplan-bad: $(PLACED_ODB)
	INPUT_ODB=$(PLACED_ODB) OUTPUT_ODB=$(FLOW_BUILD)/floorplan_bad.odb \
		openroad -exit -no_init tests/cases/floorplan_bad/damage.tcl
	if INPUT_ODB=$(FLOW_BUILD)/floorplan_bad.odb openroad -exit -no_init -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl | tee $(FLOW_BUILD)/floorplan_bad.txt; \
		test $${PIPESTATUS[0]} -eq 0; then \
		echo "check-floorplan-bad: the check passed a damaged database"; exit 1; \
	fi
	grep -Eq '^cells in keep-out +1 .*MISS$$' $(FLOW_BUILD)/floorplan_bad.txt
	grep -Eq '^M1-M7 shapes in keep-out +3 .*MISS$$' $(FLOW_BUILD)/floorplan_bad.txt
	grep -Eq '^signal wires above M7 +1 .*MISS$$' $(FLOW_BUILD)/floorplan_bad.txt
	@echo "check-floorplan-bad: the check failed the damaged database on each damage, as it must"

# LAYOUT PICTURE
PICTURE_ODB ?= $(FLOW_BUILD)/3_3_detail_place.odb
PICTURE ?= runs/placed.png

picture: $(PICTURE_ODB)
	INPUT_ODB=$(PICTURE_ODB) OUTPUT_BOXES=$(FLOW_BUILD)/boxes.txt \
		openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/boxes.txt $(PICTURE)

# DISTANCE FORMS
# Trial forms of the weighted distances, each compared with release 1.0's on random vectors
# and synthesised alone; runs/synth_candidates.rst records what they gave.
.PHONY: distance-forms
distance-forms:
	CURDIR=$(CURDIR) DONT_USE="$(SYNTH_DONT_USE)" bash scripts/distance_forms.sh

# TRIAL: LANE REGIONS
# Not a flow stage. One region per lane beside its table column on the scan-flop database, then
# global placement, its timing estimate, each lane's spread and a picture.
.PHONY: lane-regions-trial
REGION_TYPE ?= INCLUSIVE
TRIAL_INPUT ?= $(FLOW_BUILD)/2_5_scan_flops.odb
TRIAL_BUILD ?= $(FLOW_BUILD)/trial_regions
lane-regions-trial: $(TRIAL_INPUT)
	mkdir -p $(TRIAL_BUILD)
	INPUT_ODB=$< REGION_TYPE=$(REGION_TYPE) OUTPUT_ODB=$(TRIAL_BUILD)/$(REGION_TYPE).odb \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/lane_regions_trial.tcl \
		> $(TRIAL_BUILD)/$(REGION_TYPE).log 2>&1
	grep -E 'lane_regions_trial:|GPL-001[4-9]|GPL-0301|GPL-1014|^worst slack|^tns' $(TRIAL_BUILD)/$(REGION_TYPE).log
	INPUT_ODB=$(TRIAL_BUILD)/$(REGION_TYPE).odb OUTPUT_BOXES=$(TRIAL_BUILD)/boxes.txt \
		openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TRIAL_BUILD)/boxes.txt $(TRIAL_BUILD)/$(REGION_TYPE).png

# ECO: LLR SIGN
# Release 1.2 is release 1.1's routed block with a functional ECO. The base RTL, bench and
# cases stay as release 1.1's, so that the stages above rebuild its database exactly. The
# ECO's RTL and test changes are patches in eco/, applied here to a copy of the sources, and
# the model in that copy writes the cases again: the old cases' stimuli are unchanged and their
# expected outputs follow the new model. The new case is committed in tests/cases/llr_sign.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh model/*.py sim/*.sv) $(ECO_PATCHES) \
	$(wildcard tests/cases/llr_sign/*)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/gen_cases.py --output $(ECO_SRC)/tests/cases
	diff -r tests/cases/llr_sign $(ECO_SRC)/tests/cases/llr_sign
	bash scripts/stage_stamp.sh record $@ $^
	touch $@

# The patched RTL is synthesised with the base's settings in a work folder of its own.
ECO_ORFS_WORK = $(ECO_BUILD)/orfs
ECO_SYNTH = $(ECO_ORFS_WORK)/results/asap7/dmap/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/applied flow/config.mk
	$(MAKE) --no-print-directory synth ORFS_WORK=$(ECO_ORFS_WORK) RTL_FILES="$(ECO_RTL_FILES)"

# RELEASE 1.2 FLOW
# Release 1.2 is the patched copy taken through every stage above, from synthesis to the
# views, with the base's scripts and constraints, in build/eco. The patched RTL's synthesis is
# the one above (eco-synth). The scripts of the earlier functional ECO on release 1.1's routed
# block (eco/cones.tcl, eco/splice.tcl, eco/repair.tcl, eco/procs.tcl) are not part of the
# build; they run at commit fbe0ab2, with the LLR_SIGN patch alone.
ECO_FLOW = $(ECO_BUILD)/flow
ECO_VARIABLES = FLOW_BUILD=$(ECO_FLOW) ORFS_WORK=$(ECO_ORFS_WORK) RTL_FILES="$(ECO_RTL_FILES)" \
	VIEWS=$(ECO_BUILD)/views SCAN_BUILD=$(ECO_BUILD)/scan_sim
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_VARIABLES)

.PHONY: eco-place eco-cts eco-route eco-final eco-gds eco-views

eco-place eco-cts eco-route eco-final eco-gds: $(ECO_SRC)/applied
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

eco-views: $(ECO_SRC)/applied
	$(ECO_MAKE) views pins

# Release 1.2's routed layout.
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/6_final.odb
	INPUT_ODB=$(ECO_FLOW)/6_final.odb OUTPUT_BOXES=$(ECO_FLOW)/boxes.txt \
		openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_FLOW)/boxes.txt runs/release_1_2.png

# The abstract, timing models and pin order of release 1.2's recorded run are committed under
# views/eco, apart from the base's.
.PHONY: eco-commit-views
eco-commit-views: eco-views
	mkdir -p views/eco
	cp $(addprefix $(ECO_BUILD)/views/,dmap.lef dmap_ss.lib dmap_tt.lib dmap_ff.lib dmap_pins.csv) views/eco/

# ECO CHECKS
# The project's own checks on the ECO's build, by the base's recipes on its folders.
ECO_ODB = $(ECO_FLOW)/6_final.odb
ECO_OWN_CHECKS = eco-check-floorplan-final eco-check-scan eco-check-scan-bad eco-check-reset-x \
	eco-check-slvt eco-check-withdrawn eco-check-views eco-check-views-bad check-sign-capture \
	check-sign-capture-bad check-table-collision check-table-collision-bad check-hresetn-fanout \
	check-hresetn-fanout-bad check-reset-cut check-reset-cut-bad
ECO_CHECK = $(MAKE) --no-print-directory $(ECO_VARIABLES) -o $(ECO_ODB)

.PHONY: $(ECO_OWN_CHECKS) eco-own-checks eco-signoff

eco-check-floorplan-final: $(ECO_ODB)
	FLOW_BUILD=$(ECO_FLOW) INPUT_ODB=$(ECO_ODB) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

eco-check-scan eco-check-scan-bad eco-check-slvt eco-check-views eco-check-views-bad: $(ECO_ODB)
	$(ECO_CHECK) $(patsubst eco-%,%,$@) SLVT_ODB=$(ECO_ODB)

eco-check-reset-x: $(ECO_SRC)/applied
	DESIGN_JSON=eco/design.json RESET_X_BUILD=$(ECO_BUILD)/checks/reset_x bash scripts/reset_x.sh

eco-check-withdrawn: $(ECO_ODB)
	bash scripts/withdrawn_search.sh $(wildcard $(ECO_ORFS_WORK)/results/asap7/dmap/base/*.v \
		$(ECO_ORFS_WORK)/results/asap7/dmap/base/*.odb $(ECO_FLOW)/*.v $(ECO_FLOW)/*.odb $(ECO_FLOW)/*.gds \
		$(ECO_BUILD)/views/*.v)

eco-own-checks:
	OWN_CHECKS_SUMMARY=$(ECO_BUILD)/checks/summary.txt bash scripts/own_checks.sh $(ECO_OWN_CHECKS)

# RELEASE 1.2 SIGN-OFF
# The sign-off run and the own checks run side by side, the checks' sessions at four threads.
eco-signoff: eco-gds eco-views
	signoff run signoff/dmap_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(ECO_FLOW)/signoff.out 2>&1 & \
		signoff_pid=$$!; \
		$(MAKE) --no-print-directory eco-own-checks VIEW_THREADS=4; own_status=$$?; \
		wait $$signoff_pid; signoff_status=$$?; \
		cat $(ECO_FLOW)/signoff.out; \
		test $$signoff_status -eq 0 -a $$own_status -eq 0

# LLR_SIGN CAPTURE
# Our own testbench drives the patched copy through its ports and reads, without driving, the
# core's CTRL apply and each symbol start. A symbol must be negated exactly when the apply came
# before its start, and the trials must place applies at T_k-1, T_k and T_k+1 in both directions.
# Each bad case plants one fault in a copy of the patched RTL, and the check must fail it with
# status 1.
.PHONY: check-sign-capture check-sign-capture-bad

check-sign-capture: $(ECO_SRC)/applied
	bash scripts/sign_capture.sh

check-sign-capture-bad: $(ECO_SRC)/applied
	for case in tests/cases/sign_capture_bad/*/; do \
		bash scripts/sign_capture.sh $$case; test $$? -eq 1 || exit 1; \
	done
	@echo "check-sign-capture-bad: the check failed every planted fault, as it must"

# TABLE COLLISIONS
# The testbench's table_rate and ahb tests run on the patched copy with every table macro
# watched, and a write in a cycle that reads the same macro fails the check. Each bad case
# plants one fault in a copy of the patched RTL, and the check must fail it with status 1.
.PHONY: check-table-collision check-table-collision-bad

check-table-collision: $(ECO_SRC)/applied
	bash scripts/table_collision.sh

check-table-collision-bad: $(ECO_SRC)/applied
	for case in tests/cases/table_collision_bad/*/; do \
		bash scripts/table_collision.sh $$case; test $$? -eq 1 || exit 1; \
	done
	@echo "check-table-collision-bad: the check failed every planted fault, as it must"

# HRESETN FAN-OUT
# The hresetn pin must reach exactly one flip-flop, hresetn_registered, through logic alone,
# in the patched RTL and in its synthesised netlist. A clock gate's enable counts as a
# flip-flop input. Each bad case routes the pin to another flip-flop in a copy of the patched
# RTL, and the check must fail it with status 1.
.PHONY: check-hresetn-fanout check-hresetn-fanout-bad

check-hresetn-fanout: $(ECO_SRC)/applied $(ECO_SYNTH)
	bash scripts/hresetn_fanout.sh
	NETLIST=$(ECO_SYNTH) bash scripts/hresetn_fanout.sh

check-hresetn-fanout-bad: $(ECO_SRC)/applied
	for case in tests/cases/hresetn_fanout_bad/*/; do \
		bash scripts/hresetn_fanout.sh $$case; test $$? -eq 1 || exit 1; \
	done
	@echo "check-hresetn-fanout-bad: the check failed every planted fault, as it must"

# WRITES CUT BY HRESETN
# The testbench's reset_cut_write test runs on the patched copy over several seeds, with the
# core's copy of hresetn one clk edge behind the write pointer. A write whose data phase ends at
# the first hclk edge with hresetn low must read back as it was or as written, never with the
# value sampled after the fall. Each bad case plants one fault in a copy of the patched RTL, and
# the check must fail it with status 1.
.PHONY: check-reset-cut check-reset-cut-bad

check-reset-cut: $(ECO_SRC)/applied
	bash scripts/reset_cut.sh

# Each planted fault runs in the mode that its folder names, on four seeds.
check-reset-cut-bad: $(ECO_SRC)/applied
	for case in tests/cases/reset_cut_bad/*/; do \
		modes=$$(cat $$case/modes) || exit 1; \
		RESET_CUT_MODES="$$modes" RESET_CUT_SEEDS="1 2 3 4" bash scripts/reset_cut.sh $$case; \
		test $$? -eq 1 || exit 1; \
	done
	@echo "check-reset-cut-bad: the check failed every planted fault, as it must"
