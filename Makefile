# ============================================================================
# Makefile : rnc build from RTL to placement
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/rnc

# ----------------------------------------------------------------------------
# ORFS entry
# ----------------------------------------------------------------------------
# DONT_USE_CELLS goes on the command line because the platform assigns it
# outright. DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(DONT_USE)" \
  WORK_HOME=$(BUILD) \
  BUILD_ROOT=$(BUILD) \
  RESULTS_DIR=$(BUILD)/synth \
  LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects

# An own stage runs one script of flow/ in openroad with the ORFS settings.
# Each stage's wall time is added to stage_times.txt.
stage = mkdir -p $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final && \
  env time -a -o $(BUILD)/stage_times.txt -f "$(1) %e s %M KB" \
  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
CONFIG := $(ROOT)/flow/config.mk $(ROOT)/constraints/rnc_func.sdc $(ROOT)/flow/load.tcl

.PHONY: all synth floorplan macros pins pdn taps scan global_place detail_place place \
        scan_stitch cts global_route detail_route eco final picture views signoff checks checks_cts scan_flush reset_x \
        check_floorplan early test model ci clean clean_place

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/1_synth.odb

# Synthesis takes its period from ABC_CLOCK_PERIOD_IN_PS, so a change of
# the constraints alone starts from the floorplan.
$(BUILD)/synth/1_synth.odb: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/design.json $(ROOT)/flow/config.mk
	mkdir -p $(BUILD)
	env time -a -o $(BUILD)/stage_times.txt -f "synth %e s %M KB" $(ORFS) synth

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/2_1_floorplan.odb
macros:    $(BUILD)/floorplan/2_2_macros.odb
pins:      $(BUILD)/floorplan/2_3_pins.odb
pdn:       $(BUILD)/floorplan/2_4_pdn.odb
taps:      $(BUILD)/floorplan/2_5_taps.odb
scan:      $(BUILD)/floorplan/2_6_scan.odb

$(BUILD)/floorplan/2_1_floorplan.odb: $(BUILD)/synth/1_synth.odb $(ROOT)/flow/floorplan.tcl $(CONFIG)
	$(call stage,floorplan)

$(BUILD)/floorplan/2_2_macros.odb: $(BUILD)/floorplan/2_1_floorplan.odb $(ROOT)/flow/macro_place.tcl
	$(call stage,macro_place)

$(BUILD)/floorplan/2_3_pins.odb: $(BUILD)/floorplan/2_2_macros.odb $(ROOT)/flow/pin_place.tcl
	$(call stage,pin_place)

$(BUILD)/floorplan/2_4_pdn.odb: $(BUILD)/floorplan/2_3_pins.odb $(ROOT)/flow/pdn.tcl
	$(call stage,pdn)

$(BUILD)/floorplan/2_5_taps.odb: $(BUILD)/floorplan/2_4_pdn.odb $(ROOT)/flow/tapcell.tcl
	$(call stage,tapcell)

$(BUILD)/floorplan/2_6_scan.odb: $(BUILD)/floorplan/2_5_taps.odb $(ROOT)/flow/scan_replace.tcl
	$(call stage,scan_replace)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_place: $(BUILD)/place/3_1_global.odb
detail_place: $(BUILD)/place/3_2_detail.odb
place:        $(BUILD)/place/3_place.png

$(BUILD)/place/3_1_global.odb: $(BUILD)/floorplan/2_6_scan.odb $(ROOT)/flow/global_place.tcl
	$(call stage,global_place)

$(BUILD)/place/3_2_detail.odb: $(BUILD)/place/3_1_global.odb $(ROOT)/flow/detail_place.tcl
	$(call stage,detail_place)

$(BUILD)/place/3_timing.rpt: $(BUILD)/place/3_2_detail.odb $(ROOT)/flow/report_place.tcl
	$(call stage,report_place)

scan_stitch: $(BUILD)/place/3_3_scan.odb

$(BUILD)/place/3_3_scan.odb: $(BUILD)/place/3_2_detail.odb $(ROOT)/flow/scan_stitch.tcl
	$(call stage,scan_stitch)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts/4_1_cts.odb

$(BUILD)/cts/4_1_cts.odb: $(BUILD)/place/3_3_scan.odb $(ROOT)/flow/cts.tcl $(ROOT)/flow/clock_balance.tcl
	$(call stage,cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route: $(BUILD)/route/5_1_grt.odb
detail_route: $(BUILD)/route/5_2_route.odb

$(BUILD)/route/5_1_grt.odb: $(BUILD)/cts/4_1_cts.odb $(ROOT)/flow/global_route.tcl
	$(call stage,global_route)

$(BUILD)/route/5_2_route.odb: $(BUILD)/route/5_1_grt.odb $(ROOT)/flow/detail_route.tcl
	$(call stage,detail_route)

# Clock ECO on the routed database: repeaters on long clock wires and late
# macros on earlier taps, routed and extracted before the timing ECO, whose
# setup, slew and hold repair then sees the tree as routed. Each ECO
# legalizes and reroutes only what it touches.
eco: $(BUILD)/route/5_5_vt.odb

$(BUILD)/route/5_2_route.spef: $(BUILD)/route/5_2_route.odb $(ROOT)/flow/extract.tcl
	$(call stage,extract) EXTRACT_STAGE=5_2_route RUN_LOG_NAME_STEM=extract_route

$(BUILD)/route/5_2_clock_eco.odb: $(BUILD)/route/5_2_route.spef $(ROOT)/flow/eco_clock.tcl $(ROOT)/flow/route_retry.tcl $(ROOT)/flow/clock_balance.tcl
	$(call stage,eco_clock)

$(BUILD)/route/5_2_clock_eco.spef: $(BUILD)/route/5_2_clock_eco.odb $(ROOT)/flow/extract.tcl
	$(call stage,extract) EXTRACT_STAGE=5_2_clock_eco RUN_LOG_NAME_STEM=extract_clock_eco

$(BUILD)/route/5_3_eco.odb: $(BUILD)/route/5_2_clock_eco.spef $(ROOT)/flow/eco.tcl $(ROOT)/flow/route_retry.tcl $(ROOT)/flow/clock_balance.tcl
	$(call stage,eco)

# Markers that the ECO's route leaves, their nets routed again in a session
# of their own
$(BUILD)/route/5_4_markers.odb: $(BUILD)/route/5_3_eco.odb $(ROOT)/flow/eco_markers.tcl $(ROOT)/flow/route_retry.tcl
	$(call stage,eco_markers)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
final: $(BUILD)/final/6_final.gds

# Clock trims on the extracted route: registers on branch nets moved below
# a leaf buffer, late macros' delay cells removed, their nets routed again
$(BUILD)/route/5_4_markers.spef: $(BUILD)/route/5_4_markers.odb $(ROOT)/flow/extract.tcl
	$(call stage,extract) EXTRACT_STAGE=5_4_markers RUN_LOG_NAME_STEM=extract_markers

$(BUILD)/route/5_4_trim.odb: $(BUILD)/route/5_4_markers.spef $(ROOT)/flow/eco_trim.tcl $(ROOT)/flow/clock_balance.tcl $(ROOT)/flow/route_retry.tcl
	$(call stage,eco_trim)

# Hold repair by threshold swaps on the extracted route, with no reroute
$(BUILD)/route/5_4_trim.spef: $(BUILD)/route/5_4_trim.odb $(ROOT)/flow/extract.tcl
	$(call stage,extract) EXTRACT_STAGE=5_4_trim RUN_LOG_NAME_STEM=extract_trim

$(BUILD)/route/5_5_vt.odb: $(BUILD)/route/5_4_trim.spef $(ROOT)/flow/eco_vt.tcl
	$(call stage,eco_vt)

$(BUILD)/final/6_final.odb: $(BUILD)/route/5_5_vt.odb $(ROOT)/flow/final.tcl
	$(call stage,final)

# The stock merge streams the DEF with the cell GDS. The fakeram macros have
# no layout and stay as empty cells (GDS_ALLOW_EMPTY).
$(BUILD)/final/6_final.gds: $(BUILD)/final/6_final.odb
	rm -f $(BUILD)/final/6_1_merged.gds
	env time -a -o $(BUILD)/stage_times.txt -f "gds %e s %M KB" \
	  $(ORFS) RESULTS_DIR=$(BUILD)/final do-gds

# Layout picture of the final database for the run record
picture: $(BUILD)/final/6_final.png

$(BUILD)/final/6_final.png: $(BUILD)/final/6_final.odb $(ROOT)/flow/final_boxes.tcl $(ROOT)/flow/layout_image.py
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_boxes.tcl RUN_LOG_NAME_STEM=final_boxes
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD)/final/6_final.boxes $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlist, SPEF, SDC by mode, pin order, and Liberty for
# each corner written in a session of its own
views: $(BUILD)/views/rnc_typical.lib

$(BUILD)/views/rnc_slow.lib: $(BUILD)/final/6_final.gds $(ROOT)/flow/views.tcl
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow

$(BUILD)/views/rnc_fast.lib: $(BUILD)/views/rnc_slow.lib
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast

$(BUILD)/views/rnc_typical.lib: $(BUILD)/views/rnc_fast.lib
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical

# ----------------------------------------------------------------------------
# Own post-layout checks
# ----------------------------------------------------------------------------
# Utilization, outline, SLVT share, hold-buffer area, clock insertion and skew
# with the macro clock pins, and the B0 precheck, on any database
CHECK_DB ?= $(BUILD)/final/6_final.odb

checks:
	CHECK_SYNTH_DB=$(BUILD)/synth/1_synth.odb \
	CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/2_1_floorplan.odb \
	bash $(ROOT)/scripts/run_checks.sh -o $(ROOT)/build/checks $(CHECK_DB)

checks_cts: $(BUILD)/cts/4_1_cts.odb
	$(MAKE) checks CHECK_DB=$<

# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------
# Scan shift through every chain against the flow's chain file (about 20
# minutes), and the four-state reset on the RTL and the final netlist
GATESIM := $(ROOT)/build/gatesim

scan_flush: $(BUILD)/final/6_final.v $(BUILD)/place/3_scan_chains.txt
	python3 $(ROOT)/scripts/scan_flush.py $^ --work $(GATESIM)/scan

reset_x: $(BUILD)/final/6_final.v
	bash $(ROOT)/scripts/reset_x.sh --work $(GATESIM)/reset_x_rtl rtl
	bash $(ROOT)/scripts/reset_x.sh --work $(GATESIM)/reset_x_final $<

$(BUILD)/final/6_final.v: $(BUILD)/final/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The full sign-off and the own checks on the final database, outside CI.
# A failing check does not stop the others: the target fails at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of figures.
SIGNOFF_FLAGS ?=
signoff: views picture
	env time -f "signoff %e s %M KB" -a -o $(BUILD)/stage_times.txt \
	  signoff run signoff/rnc.toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/signoff.log; \
	$(MAKE) checks || status=1; \
	$(MAKE) reset_x || status=1; \
	$(MAKE) scan_flush || status=1; \
	$(MAKE) signoff_b0 || status=1; \
	exit $$status

$(BUILD)/place/3_place.png: $(BUILD)/place/3_timing.rpt $(ROOT)/flow/layout_image.py
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD)/place/3_place.boxes $@

# ----------------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------------
# B0 repairs hold and data-net transition on a copy of the A0 final
# database under the B0 constraints, in a build folder of its own.
BUILD_B0 ?= $(BUILD)_b0

ORFS_B0 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(DONT_USE)" \
  WORK_HOME=$(BUILD_B0) \
  BUILD_ROOT=$(BUILD_B0) \
  RESULTS_DIR=$(BUILD_B0)/final \
  LOG_DIR=$(BUILD_B0)/logs \
  REPORTS_DIR=$(BUILD_B0)/reports \
  OBJECTS_DIR=$(BUILD_B0)/objects \
  SDC_FILE=$(ROOT)/constraints/rnc_b0_func.sdc \
  SHIFT_SDC_FILE=$(ROOT)/constraints/rnc_b0_shift.sdc \
  B0_START=$(BUILD)/final/6_final.odb \
  B0_START_SPEF=$(BUILD)/final/6_final.spef

stage_b0 = mkdir -p $(BUILD_B0)/eco $(BUILD_B0)/route $(BUILD_B0)/final && \
  env time -a -o $(BUILD_B0)/stage_times.txt -f "$(1) %e s %M KB" \
  $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

B0_CONFIG := $(ROOT)/flow/config.mk $(ROOT)/flow/load.tcl $(ROOT)/flow/b0_figures.tcl \
  $(ROOT)/constraints/rnc_b0_func.sdc $(ROOT)/constraints/rnc_func.sdc

.PHONY: b0_repair b0 picture_b0 views_b0 checks_b0 signoff_b0

b0_repair: $(BUILD_B0)/eco/7_1_b0_grt.odb
b0:        $(BUILD_B0)/final/6_final.gds

# Repair, legalization of the touched cells and global route of their nets
$(BUILD_B0)/eco/7_1_b0_grt.odb: $(BUILD)/final/6_final.odb $(BUILD)/final/6_final.spef $(ROOT)/flow/b0.tcl $(B0_CONFIG)
	$(call stage_b0,b0)

# Detailed route, then the markers that it leaves in a session of their own,
# as in A0's ECO
$(BUILD_B0)/route/5_3_eco.odb: $(BUILD_B0)/eco/7_1_b0_grt.odb $(ROOT)/flow/b0_route.tcl $(ROOT)/flow/route_retry.tcl
	$(call stage_b0,b0_route)

$(BUILD_B0)/route/5_4_markers.odb: $(BUILD_B0)/route/5_3_eco.odb $(ROOT)/flow/eco_markers.tcl $(ROOT)/flow/route_retry.tcl
	$(call stage_b0,eco_markers)

# Setup and data-net transition on the route's own extraction, by
# threshold swaps that keep every wire
$(BUILD_B0)/route/5_4_markers.spef: $(BUILD_B0)/route/5_4_markers.odb $(ROOT)/flow/extract.tcl
	$(call stage_b0,extract) EXTRACT_STAGE=5_4_markers RUN_LOG_NAME_STEM=extract_markers

$(BUILD_B0)/route/5_5_vt.odb: $(BUILD_B0)/route/5_4_markers.spef $(ROOT)/flow/b0_vt.tcl $(ROOT)/flow/b0_figures.tcl
	$(call stage_b0,b0_vt)

# Fill, extraction and figures, which stop on a miss that the swap stage
# did not list
$(BUILD_B0)/final/6_final.odb: $(BUILD_B0)/route/5_5_vt.odb $(ROOT)/flow/b0_final.tcl $(ROOT)/flow/b0_figures.tcl
	$(call stage_b0,b0_final)

$(BUILD_B0)/final/6_final.gds: $(BUILD_B0)/final/6_final.odb
	rm -f $(BUILD_B0)/final/6_1_merged.gds
	env time -a -o $(BUILD_B0)/stage_times.txt -f "gds %e s %M KB" $(ORFS_B0) do-gds

$(BUILD)/final/6_final.spef: $(BUILD)/final/6_final.odb
$(BUILD_B0)/final/6_final.v $(BUILD_B0)/final/6_final.spef: $(BUILD_B0)/final/6_final.odb

picture_b0: $(BUILD_B0)/final/6_final.png

$(BUILD_B0)/final/6_final.png: $(BUILD_B0)/final/6_final.odb $(ROOT)/flow/final_boxes.tcl $(ROOT)/flow/layout_image.py
	$(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/final_boxes.tcl RUN_LOG_NAME_STEM=final_boxes
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD_B0)/final/6_final.boxes $@

# Hand-off views of B0. Each B0 SDC reads the A0 file of its mode, which
# goes beside it.
B0_VIEWS = $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/views.tcl \
  VIEW_SDC_SOURCES="$(ROOT)/constraints/rnc_func.sdc $(ROOT)/constraints/rnc_shift.sdc"

views_b0: $(BUILD_B0)/views/rnc_typical.lib

$(BUILD_B0)/views/rnc_slow.lib: $(BUILD_B0)/final/6_final.gds $(ROOT)/flow/views.tcl
	$(B0_VIEWS) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow

$(BUILD_B0)/views/rnc_fast.lib: $(BUILD_B0)/views/rnc_slow.lib
	$(B0_VIEWS) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast

$(BUILD_B0)/views/rnc_typical.lib: $(BUILD_B0)/views/rnc_fast.lib
	$(B0_VIEWS) RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical

# Own B0 checks: macros and power grid against A0, data-net transition at
# each corner, SLVT share and hold-buffer area
B0_CHECKS ?= $(ROOT)/build/checks_b0
B0_CHECK = CHECK_OUT=$(B0_CHECKS) CHECK_DB=$(BUILD_B0)/final/6_final.odb

checks_b0: $(BUILD_B0)/final/6_final.odb
	mkdir -p $(B0_CHECKS); status=0; \
	$(B0_CHECK) CHECK_START_DB=$(BUILD)/final/6_final.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_b0_frozen.tcl || status=1; \
	for corner in slow fast; do \
	  $(B0_CHECK) CHECK_SPEF=$(BUILD_B0)/final/6_final.spef CHECK_CORNER=$$corner \
	    openroad -no_init -no_splash -exit $(ROOT)/scripts/check_b0_slew.tcl || status=1; \
	done; \
	$(B0_CHECK) CHECK_SYNTH_DB=$(BUILD)/synth/1_synth.odb CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/2_1_floorplan.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_cells.tcl || status=1; \
	exit $$status

# The B0 sign-off and own checks, run by make signoff after A0's
signoff_b0: views_b0 picture_b0
	env time -f "signoff %e s %M KB" -a -o $(BUILD_B0)/stage_times.txt \
	  signoff run signoff/rnc_b0.toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD_B0)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(BUILD_B0)/signoff.log; \
	$(MAKE) checks_b0 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD)/place/3_2_detail.odb
	CHECK_DB=$(BUILD)/place/3_2_detail.odb \
	CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/2_1_floorplan.odb \
	CHECK_SETTINGS=$(ROOT)/flow/config.mk \
	openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

early: $(BUILD)/place/3_2_detail.odb
	signoff run signoff/rnc.toml --early $(BUILD)/place/3_2_detail.odb --out $(ROOT)/build/flow/early

# Own tests: reference model, exact arithmetic, unit tests, the slab proof
# and the top-level bench's resets from random starts
test:
	python3 $(ROOT)/model/test_model.py
	python3 $(ROOT)/model/test_exact.py
	python3 $(ROOT)/model/rnc_model.py $(ROOT)/tests/cases/*/
	$(MAKE) -C $(ROOT)/tests/tester test
	bash $(ROOT)/tests/fetch/run.sh
	bash $(ROOT)/tests/core/run.sh
	bash $(ROOT)/tests/slab/run.sh
	bash $(ROOT)/tests/start/run.sh

# Protocol models, outside CI (needs rumur)
model:
	bash $(ROOT)/model/protocol/run.sh

# Landing checks: own tests, sources, bench, coverage and mutants, then the
# flow through placement with its floorplan check and the early sign-off
ci:
	$(MAKE) test
	signoff run signoff/rnc.toml --only lock,design,bench,coverage,mutants -j 8 --out $(ROOT)/build/ci/signoff
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) early
	@echo "ci: 5 passed, 0 failed"

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean_place:
	rm -rf $(BUILD)/place

clean:
	rm -rf $(BUILD)
