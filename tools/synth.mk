# Synthesis with gatesyn, equivalence with eqcheck, for the design that DESIGN names

SYNTH_THREADS ?= 6
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth equiv equiv-placed

# Synthesize the whole design and count its cells per unit
# A design whose sources are a copy (SOURCES, mk/designs.mk) is synthesized inside it, against its own constraints.
$(eval $(call content_stamp,synth,$(SOURCE_INPUTS) $(wildcard constraints/*.sdc $(CONSTRAINTS)/*.sdc) tools/synth.tcl,$(SOURCE_COPY)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cd $(SOURCES) && gatesyn $(abspath tools/synth.tcl) $(SYNTH_DIR) $(SYNTH_THREADS) $(DESIGN) \
		$(abspath $(CONSTRAINTS)/func.sdc) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/count_cells.py $@ --top $(DESIGN) | tee $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# Prove the synthesized netlist against the RTL
$(eval $(call content_stamp,equiv,$(SYNTH_NETLIST) $(SOURCE_INPUTS) tools/equiv.sh tools/equiv.yaml,$(SYNTH_NETLIST)))

$(BUILD)/equiv/synth.pass: $(STAMPS)/equiv.sha
	cd $(SOURCES) && $(abspath tools/equiv.sh) $(DESIGN) $(SYNTH_DIR) $(SYNTH_NETLIST) $(BUILD)/equiv/synth
	touch $@

equiv: $(BUILD)/equiv/synth.pass

# Write the netlist of the placed design
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(basename $<).odb $@ > $(basename $@).tcl
	laypnr -exit $(basename $@).tcl

# Prove the placed netlist, with its stitched scan outputs taken off both sides
$(eval $(call content_stamp,equiv-placed,$(PLACED_NETLIST) $(SOURCE_INPUTS) tools/equiv.sh tools/equiv.yaml,$(PLACED_NETLIST) $(SYNTH_NETLIST)))

$(BUILD)/equiv/placed.pass: $(STAMPS)/equiv-placed.sha
	cd $(SOURCES) && $(abspath tools/equiv.sh) $(DESIGN) $(SYNTH_DIR) $(PLACED_NETLIST) $(BUILD)/equiv/placed scan_out
	touch $@

equiv-placed: $(BUILD)/equiv/placed.pass
