# Lestes-WS tag parity ECO

# The frozen design's RTL and scripts stay as they are. The parity change
# is a patch applied to a copy of the sources, and an ECO on the frozen
# routed database builds the layout. Paths keep $(B)/ in front, so that the
# records hold them relative to the build folder.
P := $(B)/../parity
PARITY_START ?= $(B)/5_2_eco.odb
PARITY_RESULTS := $(P)/results/asap7/lestes_ws/parity
PARITY_NETLIST := $(PARITY_RESULTS)/1_2_yosys.v
FROZEN_NETLIST := $(RESULTS)/1_2_yosys.v
PARITY_PATCHES := eco/rtl.patch eco/bench.patch

# The patched bench runs the frozen bench's runs of design.json. Its parity
# run needs the tag RAM probes of an RTL-only build, so the sign-off
# configuration runs it as an extra bench.

# Repair margins (ps) of the new cells on global-route parasitics, as for
# the frozen routing
export PARITY_SETUP_MARGIN ?= $(ROUTE_SETUP_MARGIN)
export PARITY_HOLD_MARGIN ?= $(CTS_HOLD_MARGIN)
# inverter in front of a net of the start that a new cone reads inverted
PARITY_INVERTER ?= INVx1_ASAP7_75t_R
# buffer at the driver of a start net that takes the net's new loads
export PARITY_TAP_BUFFER ?= BUFx2_ASAP7_75t_R

PARITY_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(P) FLOW_BUILD=$(P) FLOW_VARIANT=parity \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

parity_stage = @mkdir -p $(P)/reports/times; /usr/bin/time -f '$(1) %e s %M kB' -o $(P)/reports/times/$(1).txt \
	$(PARITY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
	PARITY_START=$(abspath $(PARITY_START))

.PHONY: parity-except-check parity-except parity-src parity-synth parity-cones parity-place parity-eco parity-final parity-gds signoff-parity

# The frozen synthesis writes its netlist beside its database.
$(FROZEN_NETLIST): $(SYNTH_ODB) ;

# patched copy of the sources
$(eval $(call record,parity_src,$(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) design.json \
	$(PARITY_PATCHES) scripts/parity_design.py,))
$(P)/src/design.json: $(B)/stamps/parity_src
	@if grep '^+++ ' eco/rtl.patch | grep -v '^+++ b/rtl/'; then echo "eco/rtl.patch changes files outside rtl/"; exit 1; fi
	@if grep '^+++ ' eco/bench.patch | grep -v '^+++ b/tb/'; then echo "eco/bench.patch changes files outside tb/"; exit 1; fi
	rm -rf $(P)/src
	mkdir -p $(P)/src
	cp -r rtl tb models $(P)/src/
	patch -p1 -d $(P)/src --batch --forward --no-backup-if-mismatch -r - < eco/rtl.patch
	patch -p1 -d $(P)/src --batch --forward --no-backup-if-mismatch -r - < eco/bench.patch
	python3 scripts/parity_design.py design.json $(FLOW_BUILD)/../parity/src > $@.new
	mv $@.new $@

# synthesis of the patched RTL, with the frozen synthesis's settings
$(eval $(call record,parity_synth,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch,$(SYNTH_SETTINGS)))
$(PARITY_NETLIST): $(B)/stamps/parity_synth $(P)/src/design.json
	$(PARITY_ORFS) clean_synth
	@mkdir -p $(P)/reports/times
	/usr/bin/time -f 'parity_synth %e s %M kB' -o $(P)/reports/times/parity_synth.txt \
		$(PARITY_ORFS) VERILOG_FILES="$$(echo $(P)/src/rtl/*.sv)" synth
	@touch $@

# the start's cells and driven nets, which the changed cones may reuse, and its timing
$(eval $(call record,parity_start,$(PARITY_START) $(COMMON) flow/scripts/parity_common.tcl flow/scripts/parity_start.tcl \
	sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,CORNERS))
$(P)/parity_names.txt: $(B)/stamps/parity_start
	$(call parity_stage,parity_start)

# Changed cones of the new netlist. Flat synthesis restructures logic far
# from the change, so endpoints are compared by simulation, not by structure.
PARITY_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
$(eval $(call record,parity_cones,$(PARITY_NETLIST) $(FROZEN_NETLIST) $(P)/parity_names.txt scripts/parity_cones.py,PARITY_INVERTER))
$(P)/parity_cones.txt: $(B)/stamps/parity_cones
	python3 scripts/parity_cones.py --frozen $(FROZEN_NETLIST) --new $(PARITY_NETLIST) --names $(P)/parity_names.txt \
		--inverter $(PARITY_INVERTER) --liberty $(PARITY_LIBERTY) --out $@.new
	mv $@.new $@

# Cones into the start database, placement, repair and global routing.
# Registers that only the new netlist has become new flops, off the chains.
$(eval $(call record,parity_eco,$(PARITY_START) $(P)/parity_cones.txt $(COMMON) flow/scripts/parity_common.tcl \
	flow/scripts/parity_eco.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE ROUTE_ADJUSTMENT ROUTE_SLEW_MARGIN REPAIR_ITERATIONS SCAN_EXCLUDE \
	PARITY_SETUP_MARGIN PARITY_HOLD_MARGIN PARITY_TAP_BUFFER))
$(P)/parity_placed.odb: $(B)/stamps/parity_eco
	$(call parity_stage,parity_eco) PARITY_CONES=$(abspath $(P)/parity_cones.txt)

$(P)/parity_flops.txt: $(P)/parity_placed.odb ;

# detailed routing of every net from its global route
$(eval $(call record,parity_route,$(P)/parity_placed.odb $(P)/parity_flops.txt $(COMMON) flow/scripts/parity_common.tcl \
	flow/scripts/parity_route.tcl sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,\
	CORNERS DONT_USE ROUTE_SEED ROUTE_THREADS))
$(P)/parity_routed.odb: $(B)/stamps/parity_route
	$(call parity_stage,parity_route)

# threshold swaps on extracted parasitics, as in the frozen design's ECO stage
$(eval $(call record,parity_swap,$(P)/parity_routed.odb $(COMMON) flow/scripts/parity_swap.tcl \
	sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc,CORNERS DONT_USE ROUTE_ADJUSTMENT ECO_SETUP_MARGIN ECO_REPAIR_TNS ECO_REPAIR_ITERATIONS))
$(P)/parity_swapped.odb: $(B)/stamps/parity_swap
	$(call parity_stage,parity_swap)

# fill and final views
$(eval $(call record,parity_final,$(P)/parity_swapped.odb $(COMMON) flow/scripts/parity_final.tcl,FILL_CELLS))
$(P)/6_final.odb: $(B)/stamps/parity_final
	$(call parity_stage,parity_final)

$(P)/final.odb: $(P)/6_final.odb
	cp $< $@

# GDS from the final DEF, by the flow's KLayout merge
$(P)/final.gds: $(P)/6_final.odb
	@mkdir -p $(P)/reports/times
	/usr/bin/time -f 'parity_gds %e s %M kB' -o $(P)/reports/times/parity_gds.txt $(PARITY_ORFS) do-gds
	cp $(PARITY_RESULTS)/6_final.gds $@

# The [frozen] except list of the ECO's sign-off must be the list of cells
# that the ECO stage removed from this start database, so sign-off stops
# while they differ. make parity-except writes the stage's list into the
# configuration, to be committed.
PARITY_CONFIG := signoff/lestes_ws_eco.toml
PARITY_EXCEPT := $(P)/reports/parity_eco_except.toml
$(PARITY_EXCEPT): $(P)/parity_placed.odb ;

parity-except-check: $(PARITY_EXCEPT)
	python3 scripts/parity_except.py check $(PARITY_EXCEPT) $(PARITY_CONFIG) --start $(PARITY_START)

parity-except: $(PARITY_EXCEPT)
	python3 scripts/parity_except.py write $(PARITY_EXCEPT) $(PARITY_CONFIG) --start $(PARITY_START)

# sign-off of the ECO against the same limits
signoff-parity: $(P)/final.gds $(P)/final.odb $(PARITY_NETLIST) $(P)/src/design.json parity-except-check
	signoff run signoff/lestes_ws_eco.toml -j 12 --out build/signoff/lestes_ws_eco $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

parity-src: $(P)/src/design.json
parity-synth: $(PARITY_NETLIST)
parity-cones: $(P)/parity_cones.txt
parity-place: $(P)/parity_placed.odb
parity-eco: $(P)/parity_routed.odb
parity-final: $(P)/final.odb
parity-gds: $(P)/final.gds $(P)/final.odb

# the project's own checks on the ECO: scan shift through its netlist, the
# four-state simulation with the patched RTL files and the layout figures
scan-shift-parity:
	OUT=$(P)/scan_shift scripts/scan_shift/run.sh $(PARITY_RESULTS)/6_final.v $(B)/reports/scan_order.txt

xcheck-parity: $(P)/src/design.json
	OUT=build/xcheck_parity scripts/xcheck/run.sh $(P)/src/rtl/ws_reconv.sv $(P)/src/rtl/ws_sched.sv

layout-figures-parity:
	$(MAKE) --no-print-directory layout-figures FIGURES_ODB=$(P)/final.odb

# the ECO's own checks on bad inputs: new flops in the cones, and their
# clock, scan input, placement and hold on the placed database
check-parity-checks: $(P)/parity_placed.odb
	FLOW_BUILD=$(FLOW_BUILD) tests/parity_checks/run.sh

.PHONY: scan-shift-parity xcheck-parity layout-figures-parity check-parity-checks
