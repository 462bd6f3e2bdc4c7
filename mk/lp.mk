# Low-power derivative rid_lp

.PHONY: lp-sources lp-config

# Copy the change's patched sources, apply the power changes and write the top
# The top is the patched rid.sv under the derivative's name, so every instance below it keeps rid's name.
$(eval $(call content_stamp,lp-sources,$(ECO_SOURCE_INPUTS) $(LP_PATCHES) scripts/derive_top.py))

$(LP_SOURCES)/applied: $(STAMPS)/lp-sources.sha $(ECO_SOURCES)/applied
	rm -rf $(LP_SOURCES)
	mkdir -p $(dir $(LP_SOURCES))
	cp -r $(ECO_SOURCES) $(LP_SOURCES)
	rm $(LP_SOURCES)/applied
	for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/derive_top.py --source $(LP_SOURCES)/rtl/rid.sv --name $(LP) --columns 8 \
		--out $(LP_SOURCES)/rtl/$(LP).sv
	touch $@

lp-sources: $(LP_SOURCES)/applied

# Compare the derivative's sign-off configuration with release 1.3's
# The derivative has its own limits, layout and faults. The change's frozen table and goals are the change's alone,
# and the interval of the power goal stands in the locked limits.
lp-config:
	$(PYTHON) scripts/compare_configs.py --reference $(ECO_CONFIG) --config signoff/$(LP).toml \
		--exempt include frozen goal power --own mode.sdc
