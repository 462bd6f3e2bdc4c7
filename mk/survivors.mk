# Survivor checks on the RTL

.PHONY: survivors

# Randomize the switched outputs while VDD_RIM is off, and check clamps, test-mode clock and result chain
survivors: $(SOURCE_COPY)
	SIMULATE="$(SIMULATE)" $(PYTHON) $(CHECKS_SOURCES)/tests/survivors/run_survivors.py --top $(DESIGN) \
		$(if $(SOURCE_COPY),--design $(DESIGN_JSON)) --work $(CHECKS_BUILD)/survivors
