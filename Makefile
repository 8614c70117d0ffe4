# Lestes-WS build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?=
B := $(abspath $(FLOW_BUILD))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin, which leaves DFFHQN for the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(B) FLOW_BUILD=$(B) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(FLOW_RTL),VERILOG_FILES="$(abspath $(FLOW_RTL))")

SYNTH_ODB := $(B)/results/asap7/lestes_ws/base/1_synth.odb
COMMON := flow/scripts/common.tcl

.PHONY: FORCE synth floorplan macros taps pins pdn scan constraints \
	global_place repair detail stitch place cts groute route eco eco_repair eco_route final gds check-flow-checks scan-shift xcheck layout-figures signoff signoff-frozen check-floorplan early picture-plan picture-final clean-flow

# Record a stage's inputs: the hash of each file and the value of each
# setting. The record is rewritten only when that content changes, so a
# stage reruns when its inputs differ, not when they are merely newer.
# Paths inside the build folder are recorded relative to it, and paths
# inside the project relative to the project, so that a copy of the folder
# elsewhere, or a clone at another path, keeps its records.
define record
$(B)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|$(B)/||; s|$(CURDIR)/||'; printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Run one of the flow's OpenROAD stages with the ORFS variables.
# Each run's wall time and peak memory go to reports/times/, for the run record.
run_stage = @mkdir -p $(B)/reports/times; /usr/bin/time -f '$(1) %e s %M kB' -o $(B)/reports/times/$(1).txt \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# synthesis
SYNTH_FILES := $(if $(FLOW_RTL),$(FLOW_RTL),$(VERILOG_FILES))
SYNTH_SETTINGS := ADDITIONAL_LIBS CORNER ASAP7_USE_VT SYNTH_HDL_FRONTEND SYNTH_ARGS \
	ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL DONT_USE
$(eval $(call record,synth,$(SYNTH_FILES),$(SYNTH_SETTINGS)))
$(SYNTH_ODB): $(B)/stamps/synth
	$(ORFS) clean_synth
	@mkdir -p $(B)/reports/times
	/usr/bin/time -f 'synth %e s %M kB' -o $(B)/reports/times/synth.txt $(ORFS) synth
	@touch $@

# floorplan, macros, taps, pins
$(eval $(call record,floorplan,$(SYNTH_ODB) $(COMMON) flow/scripts/floorplan.tcl,\
	CORE_OUTLINE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_WIDTH_STEP CORE_HEIGHT_STEP))
$(B)/2_1_floorplan.odb: $(B)/stamps/floorplan
	$(call run_stage,floorplan)

$(eval $(call record,macros,$(B)/2_1_floorplan.odb $(COMMON) flow/scripts/macros.tcl,\
	MACRO_MASTERS MACRO_CHANNEL))
$(B)/2_2_macros.odb: $(B)/stamps/macros
	$(call run_stage,macros)

$(eval $(call record,taps,$(B)/2_2_macros.odb $(COMMON) flow/scripts/taps.tcl,\
	TAP_DISTANCE MACRO_HALO))
$(B)/2_3_taps.odb: $(B)/stamps/taps
	$(call run_stage,taps)

$(eval $(call record,pins,$(B)/2_3_taps.odb $(SYNTH_ODB) $(COMMON) flow/scripts/pins.tcl,\
	PIN_LAYER_EAST PIN_LAYER_NORTH PIN_LENGTH MACRO_HALO))
$(B)/2_4_pins.odb: $(B)/stamps/pins
	$(call run_stage,pins)

# power grid and scan flops
$(eval $(call record,pdn,$(B)/2_4_pins.odb $(COMMON) flow/scripts/pdn.tcl,\
	STRAP_PITCH_M5 STRAP_PITCH_M7 STRAP_PITCH_M9 MACRO_MASTERS MACRO_HALO))
$(B)/2_5_pdn.odb: $(B)/stamps/pdn
	$(call run_stage,pdn)

$(eval $(call record,scan,$(B)/2_5_pdn.odb $(COMMON) flow/scripts/backend.tcl flow/scripts/scan.tcl,\
	SCAN_EXCLUDE SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC))
$(B)/2_6_scan.odb: $(B)/stamps/scan
	$(call run_stage,scan)

# constraints of both modes on the scan netlist
$(eval $(call record,constraints,$(B)/2_6_scan.odb $(COMMON) flow/scripts/constraints.tcl \
	sdc/lestes_ws.sdc sdc/lestes_ws_shift.sdc,CORNERS))
$(B)/stamps/constraints.ok: $(B)/stamps/constraints
	$(call run_stage,constraints) MODE=func RUN_LOG_NAME_STEM=constraints_func
	$(call run_stage,constraints) MODE=shift RUN_LOG_NAME_STEM=constraints_shift
	@touch $@

# global placement, repair and detailed placement
$(eval $(call record,global_place,$(B)/2_6_scan.odb $(B)/stamps/constraints.ok $(COMMON) \
	flow/scripts/place.tcl sdc/lestes_ws.sdc,CORNERS PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_KEEP_RESIZE PLACE_REWEIGHT_OVERFLOW PLACE_ROUTABILITY_DRIVEN DONT_USE))
$(B)/3_1_place.odb: $(B)/stamps/global_place
	$(call run_stage,place)

$(eval $(call record,repair,$(B)/3_1_place.odb $(COMMON) flow/scripts/repair.tcl flow/scripts/port_buffers.tcl sdc/lestes_ws.sdc,\
	CORNERS DONT_USE PLACE_REPAIR_TNS PLACE_REPAIR_SETUP PORT_BUFFER))
$(B)/3_2_repair.odb: $(B)/stamps/repair
	$(call run_stage,repair)

$(eval $(call record,detail,$(B)/3_2_repair.odb $(COMMON) flow/scripts/detail.tcl sdc/lestes_ws.sdc,\
	CORNERS))
$(B)/3_3_detail.odb: $(B)/stamps/detail
	$(call run_stage,detail)

# scan chains stitched by placement
$(eval $(call record,stitch,$(B)/3_3_detail.odb $(COMMON) flow/scripts/backend.tcl flow/scripts/stitch.tcl,\
	SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC SCAN_BAND))
$(B)/3_4_stitch.odb: $(B)/stamps/stitch
	$(call run_stage,stitch)

$(B)/placed.odb: $(B)/3_4_stitch.odb
	cp $< $@

synth: $(SYNTH_ODB)
floorplan: $(B)/2_1_floorplan.odb
macros: $(B)/2_2_macros.odb
taps: $(B)/2_3_taps.odb
pins: $(B)/2_4_pins.odb
pdn: $(B)/2_5_pdn.odb
scan: $(B)/2_6_scan.odb
constraints: $(B)/stamps/constraints.ok
global_place: $(B)/3_1_place.odb
repair: $(B)/3_2_repair.odb
detail: $(B)/3_3_detail.odb
stitch: $(B)/3_4_stitch.odb
place: $(B)/placed.odb

# clock trees and repair
$(eval $(call record,cts,$(B)/3_4_stitch.odb $(COMMON) flow/scripts/cts.tcl flow/scripts/branches.tcl flow/scripts/macro_clock.tcl flow/scripts/clock_fixes.tcl flow/scripts/port_hold.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE CTS_BUFFERS PORT_HOLD_BUFFER PORT_HOLD_SETUP_KEEP CTS_SETUP_MARGIN CTS_HOLD_MARGIN TREE_HOLD_MARGIN CTS_HOLD_PASSES CTS_REPAIR_TNS REPAIR_ITERATIONS HOLD_BUFFER_PERCENT \
	MACRO_CLOCK_BUFFER CLOCK_SLEW_TARGET CLOCK_SPLIT_BUFFER SKEW_BUFFER SKEW_MAX_BUFFERS SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN))
$(B)/4_1_cts.odb: $(B)/stamps/cts
	$(call run_stage,cts)

# routing
$(eval $(call record,groute,$(B)/4_1_cts.odb $(COMMON) flow/scripts/groute.tcl flow/scripts/port_hold.tcl flow/scripts/endpoint_hold.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_fixes.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE CTS_BUFFERS ROUTE_CLOCK_SLEW_TARGET CLOCK_SPLIT_BUFFER ROUTE_PORT_HOLD_MARGIN ROUTE_HOLD_MARGIN ROUTE_LATE_HOLD_MARGIN ROUTE_ADJUSTMENT REPAIR_ITERATIONS ROUTE_REPAIR_TNS ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN \
	PORT_BUFFER PORT_HOLD_BUFFER PORT_HOLD_SETUP_KEEP ROUTE_HOLD_BUFFER_PERCENT SKEW_BUFFER CAPTURE_SKEW_BELOW CAPTURE_SKEW_MAX))
$(B)/5_0_groute.odb: $(B)/stamps/groute
	$(call run_stage,groute)

$(eval $(call record,route,$(B)/5_0_groute.odb $(COMMON) flow/scripts/route.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE ROUTE_SEED ROUTE_THREADS))
$(B)/5_1_route.odb: $(B)/stamps/route
	$(call run_stage,route)

# ECO on the routed database: threshold swaps on extracted parasitics,
# which keep every wire
$(eval $(call record,eco,$(B)/5_1_route.odb $(COMMON) flow/scripts/eco.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE ROUTE_ADJUSTMENT ECO_SETUP_MARGIN ECO_REPAIR_TNS ECO_REPAIR_ITERATIONS))
$(B)/5_2_eco.odb: $(B)/stamps/eco
	$(call run_stage,eco)

# ECO repairs that need new cells or moves: the nets they touch lose their
# wires and are routed again by the next stage. A route of the touched nets
# alone runs out of the machine's memory (runs eco_route_pass,
# eco_repair_pass and route_memory), so the next stage routes every net
# again from its guides. That costs a second detailed route, so final reads
# the swapped database unless ECO_ROUTE is 1.
$(eval $(call record,eco_repair,$(B)/5_2_eco.odb $(COMMON) flow/scripts/eco_repair.tcl flow/scripts/clock_fixes.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE CTS_BUFFERS CLOCK_SLEW_TARGET CLOCK_SPLIT_BUFFER ROUTE_ADJUSTMENT ROUTE_SLEW_MARGIN ROUTE_HOLD_BUFFER_PERCENT \
	ECO_ROUTE_SETUP_MARGIN ECO_ROUTE_HOLD_MARGIN ECO_ROUTE_PASSES ECO_ROUTE_ITERATIONS))
$(B)/5_3_eco_repair.odb: $(B)/stamps/eco_repair
	$(call run_stage,eco_repair)

$(eval $(call record,eco_route,$(B)/5_3_eco_repair.odb $(COMMON) flow/scripts/eco_route.tcl,ROUTE_SEED ROUTE_THREADS ECO_ROUTE_THREADS ECO_ROUTE_FROM_GUIDES))
$(B)/5_4_eco_route.odb: $(B)/stamps/eco_route
	$(call run_stage,eco_route)

# fill and final views
RESULTS := $(B)/results/asap7/lestes_ws/base
ECO_ROUTE ?= 0
FINAL_INPUT := $(B)/$(if $(filter 1,$(ECO_ROUTE)),5_4_eco_route.odb,5_2_eco.odb)
$(eval $(call record,final,$(FINAL_INPUT) $(COMMON) flow/scripts/final.tcl,FILL_CELLS))
$(B)/6_final.odb: $(B)/stamps/final
	$(call run_stage,final) FINAL_INPUT=$(FINAL_INPUT)

# GDS from the final DEF, by the flow's KLayout merge
$(B)/final.gds: $(B)/6_final.odb
	@mkdir -p $(B)/reports/times
	/usr/bin/time -f 'gds %e s %M kB' -o $(B)/reports/times/gds.txt $(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

$(B)/final.odb: $(B)/6_final.odb
	cp $< $@

# the project's own checks, on what the flow has built
scan-shift:
	OUT=$(B)/scan_shift scripts/scan_shift/run.sh $(RESULTS)/6_final.v $(B)/reports/scan_order.txt

xcheck:
	OUT=build/xcheck scripts/xcheck/run.sh

layout-figures:
	timeout 3600 $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_figures.tcl RUN_LOG_NAME_STEM=layout_figures \
		ODB=$(abspath $(or $(FIGURES_ODB),$(B)/final.odb))

# the whole sign-off: the frozen design and the parity ECO to GDS, the
# project's own checks, every check of the sign-off command on both, then
# the hand-off views
signoff: $(B)/final.gds $(B)/final.odb $(B)/../parity/final.gds $(B)/../parity/final.odb \
		$(B)/../parity/results/asap7/lestes_ws/parity/1_2_yosys.v $(B)/../parity/src/design.json \
		parity-except-check
	bash scripts/signoff.sh

# the frozen design's part of the sign-off alone: its own checks and the
# sign-off command on its configuration
signoff-frozen: $(B)/final.gds $(B)/final.odb
	bash scripts/signoff.sh frozen

cts: $(B)/4_1_cts.odb
groute: $(B)/5_0_groute.odb
route: $(B)/5_1_route.odb
eco: $(B)/5_2_eco.odb
eco_repair: $(B)/5_3_eco_repair.odb
eco_route: $(B)/5_4_eco_route.odb
final: $(B)/final.odb
gds: $(B)/final.gds $(B)/final.odb

# checks on the placed database
check-floorplan: $(B)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		$(if $(CHECK_ODB),CHECK_ODB=$(abspath $(CHECK_ODB)))

# every flow check must stop on a damaged input
check-flow-checks: $(B)/2_6_scan.odb
	FLOW_BUILD=$(FLOW_BUILD) tests/flow_checks/run.sh

early: $(B)/placed.odb
	signoff run signoff/lestes_ws.toml --early $(FLOW_BUILD)/placed.odb

# function checks of the RTL and bench
bench:
	signoff run signoff/lestes_ws.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/lestes_ws.toml --only mutants,coverage --out build/signoff/mutants

# layout picture of the placed database
picture: $(B)/placed.odb
	PICTURE_ODB=$(B)/placed.odb PICTURE_PNG=$(CURDIR)/runs/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads $(FLOW_THREADS) scripts/layout_picture.tcl

# floorplan picture (macros, standard-cell density, pins) of the placed
# database, small enough for the README
picture-plan: $(B)/placed.odb
	PICTURE_ODB=$(or $(PICTURE_ODB),$(B)/placed.odb) PICTURE_DUMP=$(B)/layout.dump \
		openroad -no_init -exit scripts/layout_dump.tcl
	python3 scripts/layout_svg.py $(B)/layout.dump runs/layout_plan.svg

# layout picture of the final database
picture-final: $(B)/final.odb
	PICTURE_ODB=$(B)/final.odb PICTURE_PNG=$(CURDIR)/runs/layout_final.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads $(FLOW_THREADS) scripts/layout_picture.tcl

# the test command of CI
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(B)

# the late change (tag parity ECO) on the frozen routed database
include flow/parity.mk

# hand-off views of the signed-off ECO database
include flow/handoff.mk
