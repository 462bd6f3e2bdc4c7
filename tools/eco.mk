# The change rid_eco1 with the team's tools: gatesyn for its patched RTL, laypnr for its layout stage

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/rid.v

.PHONY: eco-synth eco-layout

# Synthesize the patched RTL as rid's was, for the equivalence of the changed netlist
$(ECO_SYNTH): $(ECO_SOURCES)/applied tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SOURCES) && gatesyn $(abspath tools/synth.tcl) $(ECO_SYNTH_DIR) $(SYNTH_THREADS) rid 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	$(PYTHON) scripts/count_cells.py $@ --top rid | tee $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH)

# Layout stage on rid's routed database, with laypnr for the edit, the routing session and the final
# stage of the flow in a variant of its own
ECO_STAGE := $(ECO_BUILD)/stage
ECO_FLOW_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/rid/eco1
ECO_THREADS ?= 8
ECO_LAYPNR = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_LEFS="$(ECO_LEFS)" ECO_OUT=$(ECO_STAGE) \
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	laypnr -threads $(ECO_THREADS) -exit
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=eco1 \
	RID_BUILD_DIR=$(abspath build)/rid RID_DESIGN=rid SDC_FILE=$(abspath constraints/rid.sdc) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_THREADS)

$(eval $(call content_stamp,eco-stage,$(ECO_START)/6_final.odb $(ECO_DIGESTS) flow/eco/edit.tcl flow/eco/route.tcl \
	flow/eco/load.tcl scripts/eco_splice.py mk/designs.mk,$(ECO_START)/6_final.def))

$(ECO_STAGE)/3_eco.def: $(STAMPS)/eco-stage.sha
	$(MAKE) --no-print-directory eco-start
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)
	$(ECO_LAYPNR) flow/eco/edit.tcl 2>&1 | tee $(ECO_STAGE)/1_edit.log
	$(ECO_LAYPNR) flow/eco/route.tcl 2>&1 | tee $(ECO_STAGE)/2_route.log
	grep -q "Number of violations = 0" $(ECO_STAGE)/2_route.log || { echo "eco: the routing session left violations"; exit 1; }
	$(PYTHON) scripts/eco_splice.py --edited $(ECO_STAGE)/1_edit.def --routed $(ECO_STAGE)/2_route.def \
		--nets $(ECO_STAGE)/changed_nets.txt --out $@

# The flow's final stage writes the database, DEF, netlist, parasitics and GDS of the change
$(ECO_RESULTS)/6_final.gds: $(ECO_STAGE)/3_eco.def
	mkdir -p $(ECO_RESULTS)
	ECO_DB=$(ECO_RESULTS)/6_1_fill.odb $(ECO_LAYPNR) flow/eco/load.tcl 2>&1 | tee $(ECO_STAGE)/3_load.log
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds
