# Synthesis with gatesyn, equivalence with eqcheck, for the design that DESIGN names

SYNTH_THREADS ?= 6
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth equiv equiv-placed

# Synthesize the whole design and count its cells per unit
$(eval $(call content_stamp,synth,$(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(DESIGN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/count_cells.py $@ --top $(DESIGN) | tee $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# Prove the synthesized netlist against the RTL
$(eval $(call content_stamp,equiv,$(SYNTH_NETLIST) $(RTL) tools/equiv.sh tools/equiv.yaml,$(SYNTH_NETLIST)))

$(BUILD)/equiv/synth.pass: $(STAMPS)/equiv.sha
	tools/equiv.sh $(DESIGN) $(SYNTH_DIR) $(SYNTH_NETLIST) $(BUILD)/equiv/synth
	touch $@

equiv: $(BUILD)/equiv/synth.pass

# Write the netlist of the placed design
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(basename $<).odb $@ > $(basename $@).tcl
	laypnr -exit $(basename $@).tcl

# Prove the placed netlist, with its stitched scan outputs taken off both sides
$(eval $(call content_stamp,equiv-placed,$(PLACED_NETLIST) $(RTL) tools/equiv.sh tools/equiv.yaml,$(PLACED_NETLIST) $(SYNTH_NETLIST)))

$(BUILD)/equiv/placed.pass: $(STAMPS)/equiv-placed.sha
	tools/equiv.sh $(DESIGN) $(SYNTH_DIR) $(PLACED_NETLIST) $(BUILD)/equiv/placed scan_out
	touch $@

equiv-placed: $(BUILD)/equiv/placed.pass
