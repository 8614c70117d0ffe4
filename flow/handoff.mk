# Lestes-WS hand-off views

# The views are made from the signed-off database of the parity ECO. Point
# HANDOFF_ODB and HANDOFF_GDS elsewhere to make them from another database.
HANDOFF_ODB ?= build/parity/final.odb
HANDOFF_GDS ?= build/parity/final.gds
HANDOFF_DIR ?= build/handoff
# A routed database is extracted. A database without wires can only give
# estimates, by placement or global_routing, and is for tests only.
HANDOFF_PARASITICS ?= extracted
PYTHON_EXE ?= python3

H := $(abspath $(HANDOFF_DIR))
# The sources are named by absolute path, as the flow names its own targets.
# The parity build's own names keep its folder as parity.mk writes it, so
# that make finds the rules that build them.
handoff_source = $(if $(filter $(abspath $(P)/$(1)),$(abspath $(2))),$(P)/$(1),$(abspath $(2)))
HANDOFF_SOURCE := $(call handoff_source,final.odb,$(HANDOFF_ODB))
HANDOFF_STREAM := $(call handoff_source,final.gds,$(HANDOFF_GDS))
HANDOFF_CHECK := flow/scripts/handoff_check.tcl $(COMMON)
HANDOFF_SPEF := $(H)/lestes_ws_ss.spef $(H)/lestes_ws_ff.spef
HANDOFF_SPEF_FILES := slow $(H)/lestes_ws_ss.spef fast $(H)/lestes_ws_ff.spef

HANDOFF_VIEWS := $(H)/lestes_ws.gds $(H)/lestes_ws.lef $(H)/lestes_ws_pins.csv \
	$(H)/lestes_ws.v $(H)/lestes_ws_pg.v $(HANDOFF_SPEF) \
	$(H)/lestes_ws_ss.lib $(H)/lestes_ws_ff.lib $(H)/lestes_ws_func.sdc $(H)/lestes_ws_shift.sdc

.PHONY: handoff clean-handoff

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: every view written and checked in $(HANDOFF_DIR) from $(HANDOFF_ODB)"

# Run one OpenROAD session of the hand-off, with its log under work/.
handoff_run = @mkdir -p $(H)/work; $(ORFS) WORK_HOME=$(H)/work FLOW_BUILD=$(H)/work run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	HANDOFF_ODB=$(HANDOFF_SOURCE) HANDOFF_DIR=$(H) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	HANDOFF_SPEF_FILES="$(HANDOFF_SPEF_FILES)"

# Check a view in a session of its own. A view that fails is kept beside the
# others with the suffix .failed, and the build stops.
handoff_check = $(ORFS) WORK_HOME=$(H)/work FLOW_BUILD=$(H)/work run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_$(notdir $(2)) \
	HANDOFF_ODB=$(HANDOFF_SOURCE) HANDOFF_DIR=$(H) VIEW=$(1) VIEW_FILE=$(2) $(3) \
	&& rm -f $(2).failed || { mv $(2) $(2).failed; false; }

# GDS, copied as signed off
# KLayout must read it, with one top cell lestes_ws that fits the abstract.
define handoff_gds_check
import re, sys
import klayout.db as db
gds, lef = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lestes_ws"]:
    sys.exit(f"FAIL gds: top cells {tops}, not lestes_ws")
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
width, height = float(size.group(1)), float(size.group(2))
top = layout.top_cell()
box = top.dbbox()
print(f"gds: {len(list(top.each_inst()))} instances, box {box}, abstract {width} by {height}")
if top.is_empty() or box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    sys.exit("FAIL gds: the layout is empty or larger than the abstract")
endef
export handoff_gds_check

$(H)/lestes_ws.gds: $(HANDOFF_STREAM) $(H)/lestes_ws.lef
	@mkdir -p $(H)
	cp $< $@.new
	@echo "== check gds: $(notdir $@)"
	$(PYTHON_EXE) -c "$$handoff_gds_check" $@.new $(H)/lestes_ws.lef || { mv $@.new $@.failed; false; }
	mv $@.new $@

# abstract
$(H)/lestes_ws.lef: $(HANDOFF_SOURCE) flow/scripts/handoff_lef.tcl $(HANDOFF_CHECK)
	$(call handoff_run,handoff_lef,handoff_lef)
	$(call handoff_check,lef,$@)

# pin order, checked as it is written
$(H)/lestes_ws_pins.csv: $(HANDOFF_SOURCE) rtl/lestes_ws.sv flow/scripts/handoff_pins.tcl $(COMMON)
	$(call handoff_run,handoff_pins,handoff_pins) HANDOFF_PORTS=$(CURDIR)/rtl/lestes_ws.sv

# netlists with and without power pins
$(H)/lestes_ws.v $(H)/lestes_ws_pg.v &: $(HANDOFF_SOURCE) flow/scripts/handoff_netlist.tcl $(HANDOFF_CHECK)
	$(call handoff_run,handoff_netlist,handoff_netlist)
	$(call handoff_check,netlist,$(H)/lestes_ws.v)
	$(call handoff_check,netlist_pg,$(H)/lestes_ws_pg.v)

# parasitics, one file for each corner
$(HANDOFF_SPEF) &: $(HANDOFF_SOURCE) $(H)/lestes_ws.v flow/scripts/handoff_spef.tcl $(HANDOFF_CHECK)
	$(call handoff_run,handoff_spef,handoff_spef)
	$(call handoff_check,spef,$(H)/lestes_ws_ss.spef,CORNERS=slow)
	$(call handoff_check,spef,$(H)/lestes_ws_ff.spef,CORNERS=fast)

# constraints of each mode, written by OpenSTA from the mode's own files
$(H)/lestes_ws_func.sdc: HANDOFF_MODE_SDC = $(FUNC_SDC) $(FUNC_SCAN_SDC)
$(H)/lestes_ws_shift.sdc: HANDOFF_MODE_SDC = $(SHIFT_SDC)
$(H)/lestes_ws_func.sdc $(H)/lestes_ws_shift.sdc: $(H)/lestes_ws_%.sdc: $(HANDOFF_SOURCE) $(HANDOFF_SPEF) \
		sdc/lestes_ws.sdc sdc/lestes_ws_scan.sdc sdc/lestes_ws_shift.sdc flow/scripts/handoff_sdc.tcl $(HANDOFF_CHECK)
	$(call handoff_run,handoff_sdc,handoff_sdc_$*) MODE=$* MODE_SDC_FILES="$(HANDOFF_MODE_SDC)"
	$(call handoff_check,sdc,$@,MODE=$*)

# Timing models of the functional mode read its constraints without
# set_driving_cell, so that each input arc is characterized over the
# model's slew table and not at one buffer's output.
$(H)/work/timing_model.sdc: $(FUNC_SDC) $(FUNC_SCAN_SDC)
	@mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell ' > $@.new
	@if grep -n set_driving_cell $@.new; then echo "FAIL timing model SDC: set_driving_cell is left"; exit 1; fi
	mv $@.new $@

$(H)/lestes_ws_ss.lib: HANDOFF_CORNER = slow
$(H)/lestes_ws_ff.lib: HANDOFF_CORNER = fast
$(H)/lestes_ws_ss.lib $(H)/lestes_ws_ff.lib: $(H)/lestes_ws_%.lib: $(HANDOFF_SOURCE) $(H)/lestes_ws_%.spef \
		$(H)/work/timing_model.sdc flow/scripts/handoff_liberty.tcl $(HANDOFF_CHECK)
	$(call handoff_run,handoff_liberty,handoff_liberty_$*) CORNERS=$(HANDOFF_CORNER) \
		HANDOFF_SPEF=$(H)/lestes_ws_$*.spef HANDOFF_SDC=$(H)/work/timing_model.sdc HANDOFF_LIB=$@
	$(call handoff_check,liberty,$@,CORNERS=$(HANDOFF_CORNER))

clean-handoff:
	rm -rf $(H)
