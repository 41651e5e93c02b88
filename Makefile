# ============================================================================
# Makefile : rnc build from RTL to placement
# ============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD    ?= $(ROOT)/build/rnc
BUILD_B0 ?= $(BUILD)_b0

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
# Each stage's wall time and peak memory are added to stage_times.txt.
# Stages that hold the router (38 to 42 GB) and the sign-offs take the
# memory lock alone; every other stage shares it. The sign-off's rtl check
# failed on B0 on R14 beside another sign-off, with no partner for 487
# registers, and passed alone on the same database in 597 s.
LOCK   = $(dir $(BUILD))memory.lock
ALONE  = flock -x $(LOCK)
SHARED = flock -s $(LOCK)

stage = mkdir -p $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final && \
  env time -a -o $(BUILD)/stage_times.txt -f "$(1) %e s %M KB" \
  $(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

route_stage = mkdir -p $(BUILD)/route && \
  env time -a -o $(BUILD)/stage_times.txt -f "$(1) %e s %M KB" \
  $(ALONE) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their
# dates: a checkout laid anew over a build folder that came back resumes at
# the first stage whose inputs differ. Each stage depends on the database
# before it and on SUMS/NAME.sum, the sums of its committed inputs (IN_NAME,
# paths from the project root) and of the cell settings. The sum file is
# rewritten only when it differs, so an unchanged input leaves its date.
# It is written under make -n too ('+'), so that a dry run shows the
# stages that would run. The installed tools and kit are not summed.
SUMS    = $(BUILD)/sums
SUMS_B0 = $(BUILD_B0)/sums

define write_sum
$(if $(IN_$*),,$(error no inputs are listed for stage $*))
+@mkdir -p $(@D); { cd $(ROOT) && sha256sum $(IN_$*) && echo "DONT_USE $(DONT_USE)"; } > $@.new || \
  { rm -f $@.new; echo "inputs of $* cannot be read"; exit 1; }; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi
endef

$(SUMS)/%.sum: FORCE
	$(write_sum)

$(SUMS_B0)/%.sum: FORCE
	$(write_sum)

.PHONY: FORCE
FORCE:

CONFIG := flow/config.mk flow/load.tcl constraints/rnc_func.sdc

IN_synth        := design.json flow/config.mk scripts/canonical_netlist.py $(RTL)
IN_floorplan    := flow/floorplan.tcl $(CONFIG)
IN_macro_place  := flow/macro_place.tcl
IN_pin_place    := flow/pin_place.tcl
IN_pdn          := flow/pdn.tcl
IN_tapcell      := flow/tapcell.tcl
IN_scan_replace := flow/scan_replace.tcl
IN_global_place := flow/global_place.tcl
IN_detail_place := flow/detail_place.tcl
IN_report_place := flow/report_place.tcl
IN_scan_stitch  := flow/scan_stitch.tcl
IN_cts          := flow/cts.tcl flow/clock_balance.tcl
IN_global_route := flow/global_route.tcl flow/rc_calibration.tcl flow/clock_balance.tcl
IN_macro_balance := flow/macro_balance.tcl flow/clock_balance.tcl flow/rc_calibration.tcl
IN_gate         := scripts/gate_route.sh scripts/check_clock.tcl flow/rc_calibration.tcl
IN_detail_route := flow/detail_route.tcl
IN_extract      := flow/extract.tcl
IN_eco          := flow/eco.tcl flow/route_retry.tcl flow/clock_balance.tcl
IN_eco_markers  := flow/eco_markers.tcl flow/route_retry.tcl
IN_eco_vt       := flow/eco_vt.tcl
IN_final        := flow/final.tcl
IN_gds          := flow/config.mk
IN_picture      := flow/final_boxes.tcl flow/layout_image.py
IN_place_picture := flow/layout_image.py
IN_views        := flow/views.tcl constraints/rnc_func.sdc constraints/rnc_shift.sdc

.PHONY: all synth floorplan macros pins pdn taps scan global_place detail_place place \
        scan_stitch cts global_route macro_balance gate detail_route eco final picture views signoff signoff_a0 checks checks_cts \
        scan_flush reset_x calibrate check_floorplan early test model ci clean clean_place

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/1_synth.odb

# Synthesis takes its period from ABC_CLOCK_PERIOD_IN_PS, so a change of
# the constraints alone starts from the floorplan.
# The stock synthesis follows dates, so its results are removed first.
# Yosys numbers its cells in an order that changes from run to run, and
# the placer takes them in file order: the netlist is put in a fixed
# order (scripts/canonical_netlist.py) before the database is made.
$(BUILD)/synth/1_synth.odb: $(SUMS)/synth.sum
	mkdir -p $(BUILD)
	rm -f $(BUILD)/synth/1_*
	env time -a -o $(BUILD)/stage_times.txt -f "synth %e s %M KB" \
	  $(SHARED) $(ORFS) $(BUILD)/synth/1_2_yosys.v
	python3 $(ROOT)/scripts/canonical_netlist.py $(BUILD)/synth/1_2_yosys.v
	env time -a -o $(BUILD)/stage_times.txt -f "synth_odb %e s %M KB" \
	  $(SHARED) $(ORFS) synth

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/2_1_floorplan.odb
macros:    $(BUILD)/floorplan/2_2_macros.odb
pins:      $(BUILD)/floorplan/2_3_pins.odb
pdn:       $(BUILD)/floorplan/2_4_pdn.odb
taps:      $(BUILD)/floorplan/2_5_taps.odb
scan:      $(BUILD)/floorplan/2_6_scan.odb

$(BUILD)/floorplan/2_1_floorplan.odb: $(BUILD)/synth/1_synth.odb $(SUMS)/floorplan.sum
	$(call stage,floorplan)

$(BUILD)/floorplan/2_2_macros.odb: $(BUILD)/floorplan/2_1_floorplan.odb $(SUMS)/macro_place.sum
	$(call stage,macro_place)

$(BUILD)/floorplan/2_3_pins.odb: $(BUILD)/floorplan/2_2_macros.odb $(SUMS)/pin_place.sum
	$(call stage,pin_place)

$(BUILD)/floorplan/2_4_pdn.odb: $(BUILD)/floorplan/2_3_pins.odb $(SUMS)/pdn.sum
	$(call stage,pdn)

$(BUILD)/floorplan/2_5_taps.odb: $(BUILD)/floorplan/2_4_pdn.odb $(SUMS)/tapcell.sum
	$(call stage,tapcell)

$(BUILD)/floorplan/2_6_scan.odb: $(BUILD)/floorplan/2_5_taps.odb $(SUMS)/scan_replace.sum
	$(call stage,scan_replace)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_place: $(BUILD)/place/3_1_global.odb
detail_place: $(BUILD)/place/3_2_detail.odb
place:        $(BUILD)/place/3_place.png

$(BUILD)/place/3_1_global.odb: $(BUILD)/floorplan/2_6_scan.odb $(SUMS)/global_place.sum
	$(call stage,global_place)

$(BUILD)/place/3_2_detail.odb: $(BUILD)/place/3_1_global.odb $(SUMS)/detail_place.sum
	$(call stage,detail_place)

$(BUILD)/place/3_timing.rpt: $(BUILD)/place/3_2_detail.odb $(SUMS)/report_place.sum
	$(call stage,report_place)

scan_stitch: $(BUILD)/place/3_3_scan.odb

$(BUILD)/place/3_3_scan.odb: $(BUILD)/place/3_2_detail.odb $(SUMS)/scan_stitch.sum
	$(call stage,scan_stitch)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts/4_1_cts.odb

$(BUILD)/cts/4_1_cts.odb: $(BUILD)/place/3_3_scan.odb $(SUMS)/cts.sum
	$(call stage,cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route: $(BUILD)/route/5_1_grt.odb
macro_balance: $(BUILD)/route/5_1_macros.odb
gate: $(BUILD)/route/5_1_gate.rpt
detail_route: $(BUILD)/route/5_2_route.odb

$(BUILD)/route/5_1_grt.odb: $(BUILD)/cts/4_1_cts.odb $(SUMS)/global_route.sum
	$(call stage,global_route)

# Early macros delayed on the global routes, after the global-route
# stage's last tree edit
$(BUILD)/route/5_1_macros.odb: $(BUILD)/route/5_1_grt.odb $(SUMS)/macro_balance.sum
	$(call stage,macro_balance)

# Gate before the detailed route: the own clock check on the global-route
# estimate at SS, TT and FF, and setup at SS. A miss stops the build here.
$(BUILD)/route/5_1_gate.rpt: $(BUILD)/route/5_1_macros.odb $(SUMS)/gate.sum
	env time -a -o $(BUILD)/stage_times.txt -f "gate %e s %M KB" \
	  $(SHARED) bash $(ROOT)/scripts/gate_route.sh $(BUILD)

$(BUILD)/route/5_2_route.odb: $(BUILD)/route/5_1_macros.odb $(BUILD)/route/5_1_gate.rpt $(SUMS)/detail_route.sum
	$(call route_stage,detail_route)

# One ECO on the routed database's extraction: setup, slew and hold, by
# threshold swaps first, which keep every wire, then by buffers and sizing
# with an incremental route of the nets that they touch. The marker stage
# routes the design again from the kept global routes only if that route
# leaves markers, and otherwise passes the database on.
eco: $(BUILD)/route/5_5_vt.odb

$(BUILD)/route/5_2_route.spef: $(BUILD)/route/5_2_route.odb $(SUMS)/extract.sum
	$(call stage,extract) EXTRACT_STAGE=5_2_route RUN_LOG_NAME_STEM=extract_route

$(BUILD)/route/5_3_eco.odb: $(BUILD)/route/5_2_route.spef $(SUMS)/eco.sum
	$(call route_stage,eco)

$(BUILD)/route/5_4_markers.odb: $(BUILD)/route/5_3_eco.odb $(SUMS)/eco_markers.sum
	$(call route_stage,eco_markers)

# Hold touch-up by threshold swaps on the extraction, with no reroute
$(BUILD)/route/5_4_markers.spef: $(BUILD)/route/5_4_markers.odb $(SUMS)/extract.sum
	$(call stage,extract) EXTRACT_STAGE=5_4_markers RUN_LOG_NAME_STEM=extract_markers

$(BUILD)/route/5_5_vt.odb: $(BUILD)/route/5_4_markers.spef $(SUMS)/eco_vt.sum
	$(call stage,eco_vt)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
final: $(BUILD)/final/6_final.gds

$(BUILD)/final/6_final.odb: $(BUILD)/route/5_5_vt.odb $(SUMS)/final.sum
	$(call stage,final)

# The stock merge streams the DEF with the cell GDS. The fakeram macros have
# no layout and stay as empty cells (GDS_ALLOW_EMPTY).
$(BUILD)/final/6_final.gds: $(BUILD)/final/6_final.odb $(SUMS)/gds.sum
	rm -f $(BUILD)/final/6_1_merged.gds
	env time -a -o $(BUILD)/stage_times.txt -f "gds %e s %M KB" \
	  $(SHARED) $(ORFS) RESULTS_DIR=$(BUILD)/final do-gds

# ----------------------------------------------------------------------------
# Wire RC calibration
# ----------------------------------------------------------------------------
# Estimated against extracted parasitics on a routed database that keeps
# its global routes; scripts/fit_rc.py then writes flow/rc_calibration.tcl
# from CAL_OUT/net_rc.csv. CAL_RC names a calibration to judge.
CAL_DB   ?= $(BUILD)/route/5_2_route.odb
CAL_SPEF ?= $(BUILD)/route/5_2_route.spef
CAL_OUT  ?= $(BUILD)/calibration
CAL_RC   ?=

calibrate:
	$(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/calibrate_rc.tcl RUN_LOG_NAME_STEM=calibrate \
	  CAL_DB=$(CAL_DB) CAL_SPEF=$(CAL_SPEF) CAL_OUT=$(CAL_OUT) CAL_RC=$(CAL_RC)

# Layout picture of the final database for the run record
picture: $(BUILD)/final/6_final.png

$(BUILD)/final/6_final.png: $(BUILD)/final/6_final.odb $(SUMS)/picture.sum
	$(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_boxes.tcl RUN_LOG_NAME_STEM=final_boxes
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD)/final/6_final.boxes $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlist, SPEF, SDC by mode, pin order, and Liberty for
# each corner written in a session of its own
views: $(BUILD)/views/rnc_typical.lib

$(BUILD)/views/rnc_slow.lib: $(BUILD)/final/6_final.gds $(SUMS)/views.sum
	$(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow

$(BUILD)/views/rnc_fast.lib: $(BUILD)/views/rnc_slow.lib
	$(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast

$(BUILD)/views/rnc_typical.lib: $(BUILD)/views/rnc_fast.lib
	$(SHARED) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical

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
# The full sign-offs of A0 and B0 with their own checks, the scan flush and
# the four-state reset, outside CI. A0's own checks and simulations run
# beside B0's stages, and the memory lock keeps every route and sign-off
# alone. A failing check does not stop the others: each target fails at
# its end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of figures.
SIGNOFF_FLAGS ?=

# make by name, not $(MAKE): a recipe line that names $(MAKE) runs under
# make -n too, and a dry run would start the sign-off itself.
SUBMAKE = make --no-print-directory -f $(ROOT)/Makefile

signoff:
	$(MAKE) -k -j 2 signoff_a0 signoff_b0

signoff_a0: views picture
	env time -f "signoff %e s %M KB" -a -o $(BUILD)/stage_times.txt \
	  $(ALONE) signoff run signoff/rnc.toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/signoff.log; \
	$(SHARED) $(SUBMAKE) checks || status=1; \
	$(SHARED) $(SUBMAKE) reset_x || status=1; \
	$(SHARED) $(SUBMAKE) scan_flush || status=1; \
	exit $$status

$(BUILD)/place/3_place.png: $(BUILD)/place/3_timing.rpt $(SUMS)/place_picture.sum
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD)/place/3_place.boxes $@

# ----------------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------------
# B0 repairs hold and data-net transition on a copy of the A0 final
# database under the B0 constraints, in a build folder of its own.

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
  $(SHARED) $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

route_stage_b0 = mkdir -p $(BUILD_B0)/route && \
  env time -a -o $(BUILD_B0)/stage_times.txt -f "$(1) %e s %M KB" \
  $(ALONE) $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

B0_CONFIG := flow/config.mk flow/load.tcl flow/b0_figures.tcl \
  constraints/rnc_b0_func.sdc constraints/rnc_func.sdc

IN_b0          := flow/b0.tcl $(B0_CONFIG)
IN_b0_route    := flow/b0_route.tcl flow/route_retry.tcl
IN_b0_vt       := flow/b0_vt.tcl flow/b0_figures.tcl
IN_b0_size     := flow/b0_size.tcl flow/b0_figures.tcl
IN_b0_reroute  := flow/b0_reroute.tcl flow/b0_figures.tcl flow/route_retry.tcl
IN_b0_final    := flow/b0_final.tcl flow/b0_figures.tcl
IN_b0_views    := flow/views.tcl constraints/rnc_func.sdc constraints/rnc_shift.sdc \
  constraints/rnc_b0_func.sdc constraints/rnc_b0_shift.sdc

.PHONY: b0_repair b0 picture_b0 views_b0 checks_b0 signoff_b0

b0_repair: $(BUILD_B0)/eco/7_1_b0_grt.odb
b0:        $(BUILD_B0)/final/6_final.gds

# Repair, legalization of the touched cells and global route of their nets
$(BUILD_B0)/eco/7_1_b0_grt.odb: $(BUILD)/final/6_final.odb $(BUILD)/final/6_final.spef $(SUMS_B0)/b0.sum
	$(call stage_b0,b0)

# Detailed route, then the markers that it leaves in a session of their own,
# as in A0's ECO
$(BUILD_B0)/route/5_3_eco.odb: $(BUILD_B0)/eco/7_1_b0_grt.odb $(SUMS_B0)/b0_route.sum
	$(call route_stage_b0,b0_route)

$(BUILD_B0)/route/5_4_markers.odb: $(BUILD_B0)/route/5_3_eco.odb $(SUMS_B0)/eco_markers.sum
	$(call route_stage_b0,eco_markers)

# Setup and data-net transition on the route's own extraction, by
# threshold swaps that keep every wire
$(BUILD_B0)/route/5_4_markers.spef: $(BUILD_B0)/route/5_4_markers.odb $(SUMS_B0)/extract.sum
	$(call stage_b0,extract) EXTRACT_STAGE=5_4_markers RUN_LOG_NAME_STEM=extract_markers

$(BUILD_B0)/route/5_5_vt.odb: $(BUILD_B0)/route/5_4_markers.spef $(SUMS_B0)/b0_vt.sum
	$(call stage_b0,b0_vt)

# Drivers still over the limit grow into empty sites over their own wires
$(BUILD_B0)/route/5_6_size.odb: $(BUILD_B0)/route/5_5_vt.odb $(SUMS_B0)/b0_size.sum
	$(call stage_b0,b0_size)

# A net still listed gets a larger driver and a new route, alone
$(BUILD_B0)/route/5_7_reroute.odb: $(BUILD_B0)/route/5_6_size.odb $(SUMS_B0)/b0_reroute.sum
	$(call route_stage_b0,b0_reroute)

# Fill, extraction and figures, which stop on a miss that the reroute
# stage did not list
$(BUILD_B0)/final/6_final.odb: $(BUILD_B0)/route/5_7_reroute.odb $(SUMS_B0)/b0_final.sum
	$(call stage_b0,b0_final)

$(BUILD_B0)/final/6_final.gds: $(BUILD_B0)/final/6_final.odb $(SUMS_B0)/gds.sum
	rm -f $(BUILD_B0)/final/6_1_merged.gds
	env time -a -o $(BUILD_B0)/stage_times.txt -f "gds %e s %M KB" $(SHARED) $(ORFS_B0) do-gds

$(BUILD)/final/6_final.spef: $(BUILD)/final/6_final.odb
$(BUILD_B0)/final/6_final.v $(BUILD_B0)/final/6_final.spef: $(BUILD_B0)/final/6_final.odb

picture_b0: $(BUILD_B0)/final/6_final.png

$(BUILD_B0)/final/6_final.png: $(BUILD_B0)/final/6_final.odb $(SUMS_B0)/picture.sum
	$(SHARED) $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/final_boxes.tcl RUN_LOG_NAME_STEM=final_boxes
	$(PYTHON_EXE) $(ROOT)/flow/layout_image.py $(BUILD_B0)/final/6_final.boxes $@

# Hand-off views of B0. Each B0 SDC reads the A0 file of its mode, which
# goes beside it.
B0_VIEWS = $(SHARED) $(ORFS_B0) run RUN_SCRIPT=$(ROOT)/flow/views.tcl \
  VIEW_SDC_SOURCES="$(ROOT)/constraints/rnc_func.sdc $(ROOT)/constraints/rnc_shift.sdc"

views_b0: $(BUILD_B0)/views/rnc_typical.lib

$(BUILD_B0)/views/rnc_slow.lib: $(BUILD_B0)/final/6_final.gds $(SUMS_B0)/b0_views.sum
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

# The B0 sign-off and own checks, run by make signoff beside A0's
signoff_b0: views_b0 picture_b0
	env time -f "signoff %e s %M KB" -a -o $(BUILD_B0)/stage_times.txt \
	  $(ALONE) signoff run signoff/rnc_b0.toml -j 8 $(SIGNOFF_FLAGS) > $(BUILD_B0)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(BUILD_B0)/signoff.log; \
	$(SHARED) $(SUBMAKE) checks_b0 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD)/place/3_2_detail.odb
	CHECK_DB=$(BUILD)/place/3_2_detail.odb \
	CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/2_1_floorplan.odb \
	CHECK_SETTINGS=$(ROOT)/flow/config.mk \
	CHECK_SCAN_SCRIPT=$(ROOT)/flow/scan_stitch.tcl \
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
	bash $(ROOT)/tests/occupancy/run.sh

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
