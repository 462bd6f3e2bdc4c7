# Own checks of the low-power derivative rid_lp

.PHONY: lp-proof lp-test-sources

# Prove rid_lp's RTL equal to release 1.3's patched RTL
# Registers are paired by name and the macros compared at their pins, their clock pins aside. Each SRAM clock
# gate must be enabled by its macro's chip enable, with scan_en as its test enable.
LP_PROOF := $(abspath build)/$(LP)/proof

lp-proof: $(ECO_SOURCES)/applied $(LP_SOURCES)/applied
	$(PYTHON) scripts/lp_rtl_proof.py --reference designs/$(ECO).json --design designs/$(LP).json \
		--work $(LP_PROOF)

# Apply the derivative's testbench patches to its copy
# They stand apart from lp/*.patch, which synthesis takes as inputs, so that a testbench change never starts
# synthesis again. A copy that holds an older version of them is made anew before they are applied.
LP_TEST_PATCHES := $(sort $(wildcard lp/tests/*.patch))
LP_TESTS_APPLIED := $(LP_SOURCES)/tests_applied
$(eval $(call content_stamp,lp-test-sources,$(LP_TEST_PATCHES)))

$(LP_TESTS_APPLIED): $(STAMPS)/lp-test-sources.sha $(LP_SOURCES)/applied
	if test -e $@; then \
		rm $(LP_SOURCES)/applied; \
		$(MAKE) --no-print-directory DESIGN=$(LP) $(LP_SOURCES)/applied; \
	fi
	for patch in $(LP_TEST_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	touch $@

lp-test-sources: $(LP_TESTS_APPLIED)

# The derivative's survivor run takes them, and its own checks take the proof
ifeq ($(DESIGN),$(LP))
survivors: $(LP_TESTS_APPLIED)
checks: lp-proof
endif
