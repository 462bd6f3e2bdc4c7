# Speed grade rid_950mhz

.PHONY: grade-sources

# Copy the change's patched sources and write the grade's top
# The copy holds the patched RTL, model, testbench and the own checks' testbenches. The top is the patched rid.sv
# under the grade's name, so every instance below it keeps rid's name.
$(eval $(call content_stamp,grade-sources,$(ECO_SOURCE_INPUTS) scripts/derive_top.py))

$(GRADE_SOURCES)/applied: $(STAMPS)/grade-sources.sha $(ECO_SOURCES)/applied
	rm -rf $(GRADE_SOURCES)
	cp -r $(ECO_SOURCES) $(GRADE_SOURCES)
	rm $(GRADE_SOURCES)/applied
	$(PYTHON) scripts/derive_top.py --source $(GRADE_SOURCES)/rtl/rid.sv --name $(GRADE) --columns 8 \
		--out $(GRADE_SOURCES)/rtl/$(GRADE).sv
	touch $@

grade-sources: $(GRADE_SOURCES)/applied

# Compare the grade's sign-off configuration with release 1.3's
# The grade has its own limits, layout and faults, and the change's frozen table and goals are the change's alone.
.PHONY: grade-config
grade-config:
	$(PYTHON) scripts/compare_configs.py --reference $(ECO_CONFIG) --config signoff/$(GRADE).toml \
		--exempt include frozen goal --own mode.sdc
