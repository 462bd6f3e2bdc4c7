# Layout flow of the design that DESIGN names, with laypnr in OpenROAD-flow-scripts, from the floorplan to GDS

LAYOUT_THREADS ?= 8
OPENROAD_EXE ?= /usr/local/bin/laypnr
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_WORK := $(LAYOUT_BUILD)/flow
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(DESIGN)/base
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/synth/$(DESIGN).v
LAYOUT_SDC ?= $(abspath $(LAYOUT_SDC.$(DESIGN)))
LAYOUT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_REPORTS := flow/picture.tcl flow/timing.tcl flow/constraints.tcl
LAYOUT_CTS_SOURCES := flow/clock_tree.tcl flow/gated_tree.tcl flow/clock_repair.tcl flow/hold_pins.tcl
LAYOUT_ROUTE_SOURCES := flow/route_layers.tcl flow/route_repair.tcl
LAYOUT_FINAL_SOURCES := flow/final_report.tcl
LAYOUT_SOURCES := $(filter-out $(LAYOUT_REPORTS) $(LAYOUT_CTS_SOURCES) $(LAYOUT_ROUTE_SOURCES) \
	$(LAYOUT_FINAL_SOURCES),$(wildcard flow/*.tcl)) flow/config.mk $(wildcard flow/designs/$(DESIGN).mk)
LAYOUT_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --limits signoff/$(DESIGN).limits.toml \
	--lef $(LAYOUT_LEF) $(if $(TREE_GROWTH),--tree-growth $(TREE_GROWTH)) --def

# OpenROAD-flow-scripts on laypnr. The netlist comes from synthesis, so the flow's own synthesis
# targets are marked as made (-o).
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) RID_BUILD_DIR=$(LAYOUT_BUILD) RID_DESIGN=$(DESIGN) \
	SDC_FILE=$(LAYOUT_SDC) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# laypnr without guesses stops at a constraint that matches nothing. The Liberty messages that it
# lets pass come from reading the typical SRAM views at both corners.
LAYOUT_NO_GUESS = --no-guess --allow STA-1140 --allow STA-1122 --allow STA-9719

.PHONY: floorplan place place-ci cts route layout final layout-picture layout-timing layout-constraints \
	check-floorplan routed-picture FORCE

# Derive the floorplan from the netlist
$(LAYOUT_BUILD)/floorplan/floorplan.tcl: $(LAYOUT_NETLIST) flow/floorplan.py mk/designs.mk
	python3 flow/floorplan.py --top $(DESIGN) $(FLOORPLAN_ARGS) --netlist $(LAYOUT_NETLIST) --out $(LAYOUT_BUILD)/floorplan \
		--lef $(LAYOUT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LAYOUT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(LAYOUT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_LEF)/fakeram_256x128.lef \
		$(LAYOUT_LEF)/fakeram_256x64.lef

floorplan: $(LAYOUT_BUILD)/floorplan/floorplan.tcl

# Hash the flow's inputs, rewriting the stamp only when their content changes
$(LAYOUT_RESULTS)/inputs.sha: $(LAYOUT_BUILD)/floorplan/floorplan.tcl FORCE
	mkdir -p $(LAYOUT_RESULTS)
	sha256sum $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_BUILD)/floorplan/floorplan.tcl $(LAYOUT_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Hand the netlist and constraints to the flow and start it over
# The flow gets a line that reads the constraints where they stand, since a speed grade's read rid's beside them.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_RESULTS)/inputs.sha
	cp $(LAYOUT_NETLIST) $@
	echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) clean_floorplan clean_place
	rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc

# Through global placement, whose DEF the early sign-off reads
$(LAYOUT_RESULTS)/3_3_place_gp.def: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_3_place_gp.odb

# Through detailed placement, whose legal DEF the floorplan check reads
$(LAYOUT_RESULTS)/3_5_place_dp.def: $(LAYOUT_RESULTS)/3_3_place_gp.def
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_place.odb

place: $(LAYOUT_RESULTS)/3_5_place_dp.def
	$(LAYOUT_CHECK) $<

# Hash the hooks of each later stage, so that a change restarts the flow from that stage
define layout_stamp
$(LAYOUT_RESULTS)/$(1).sha: FORCE
	mkdir -p $(LAYOUT_RESULTS)
	sha256sum $(2) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call layout_stamp,cts,$(LAYOUT_CTS_SOURCES)))
$(eval $(call layout_stamp,route,$(LAYOUT_ROUTE_SOURCES)))
$(eval $(call layout_stamp,final,$(LAYOUT_FINAL_SOURCES)))

# Clock tree and the repair that follows it
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_RESULTS)/cts.sha
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_place.sdc do-cts

cts: $(LAYOUT_RESULTS)/4_cts.odb

# Global and detailed routing, with the filler cells
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/route.sha
	$(LAYOUT_FLOW) do-route

route: $(LAYOUT_RESULTS)/5_route.odb

# Final database, DEF, netlist, parasitics and the merged GDS
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/final.sha
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.spef: $(LAYOUT_RESULTS)/6_final.gds

layout final: $(LAYOUT_RESULTS)/6_final.gds

# The scan stitch lists the chains at global placement
$(LAYOUT_WORK)/reports/asap7/$(DESIGN)/base/scan_chains.txt: $(LAYOUT_RESULTS)/3_3_place_gp.def

# For CI: the placed design against the floorplan and scan targets, and every mode's constraints
place-ci: place layout-constraints

check-floorplan:
	$(LAYOUT_CHECK) $(LAYOUT_RESULTS)/3_5_place_dp.def

# Refuse a constraint that matches nothing, in every mode
layout-constraints: $(LAYOUT_RESULTS)/3_5_place_dp.def
	for mode in func rim_off shift; do \
		$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/constraints.tcl) RUN_LOG_NAME_STEM=3_constraints_$$mode \
			RID_MODE_SDC=$(abspath $(CONSTRAINTS))/$$mode.sdc OR_ARGS="$(LAYOUT_NO_GUESS)" || exit 1; \
	done

# Report placed timing in the functional modes
layout-timing: $(LAYOUT_RESULTS)/3_5_place_dp.def
	for mode in func rim_off; do \
		$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/timing.tcl) RUN_LOG_NAME_STEM=3_timing_$$mode \
			RID_MODE_SDC=$(abspath $(CONSTRAINTS))/$$mode.sdc || exit 1; \
	done

# Draw the placed layout with OpenROAD, since laypnr draws no pictures, and keep the file small
layout-picture: $(LAYOUT_RESULTS)/3_5_place_dp.def
	QT_QPA_PLATFORM=offscreen RID_PICTURE_DEF=$< RID_PICTURE_PNG=$(LAYOUT_BUILD)/placed_full.png \
		openroad -no_init -threads $(LAYOUT_THREADS) -gui flow/picture.tcl
	convert $(LAYOUT_BUILD)/placed_full.png -colors 32 PNG8:$(LAYOUT_BUILD)/placed.png

# Draw the routed layout with the two supply meshes
routed-picture: $(LAYOUT_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen RID_PICTURE_DEF=$< RID_PICTURE_LAYERS="M8 M9" RID_PICTURE_PNG=$(LAYOUT_BUILD)/layout_full.png \
		openroad -no_init -threads $(LAYOUT_THREADS) -gui flow/picture.tcl
	convert $(LAYOUT_BUILD)/layout_full.png -colors 32 PNG8:$(LAYOUT_BUILD)/layout.png

FORCE:
