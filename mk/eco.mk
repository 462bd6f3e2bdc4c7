# Engineering change rid_eco1 on rid's routed database

# The frozen sources stay as they are. The change's RTL, model and testbench are patches in eco/, applied to a
# copy in the change's own build folder, and its layout starts from rid's routed database. Its names stand in
# mk/designs.mk.
.PHONY: eco-sources eco-start eco-config eco-bench eco-ci eco-checks eco-spare-table

# Copy the frozen sources and apply the patches
# The testbenches of the own checks that read the changed logic (ID, LOST) come along, with patches of their own.
ECO_FROZEN += tests/power_seq tests/survivors
ECO_SOURCE_INPUTS = $(RTL) $(BENCH) $(MODEL) $(wildcard constraints/*.sdc constraints/*/*.sdc) design.json \
	$(sort $(wildcard $(addsuffix /*,$(filter tests/%,$(ECO_FROZEN))))) $(ECO_PATCHES)
$(eval $(call content_stamp,eco-sources,$(ECO_SOURCE_INPUTS)))

$(ECO_SOURCES)/applied: $(STAMPS)/eco-sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r --parents $(ECO_FROZEN) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/applied

# The start must be rid's routed database of the release, byte for byte
# The check has no prerequisite, so it never rebuilds the start that it judges, and it fails on a missing file.
eco-start:
	$(PYTHON) scripts/check_start.py --digests $(ECO_DIGESTS) --folder $(ECO_START)

# Compare the change's sign-off configuration with rid's
eco-config:
	$(PYTHON) scripts/compare_configs.py --reference signoff/rid.toml --config $(ECO_CONFIG)

# Sign-off's function checks of the change, as in CI
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

eco-ci: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/ci

# Own checks and hand-off views of the change's layout
# They run as rid's, on the change's routed results with rid's floorplan and scan chains, which the change
# keeps, and with the testbenches and constraints of the patched copy. Their outputs go to the change's own folder.
# The layout and rid's files are read as built (-o), so no check rebuilds them, and rid16's views are read from its
# own build (-o library-views), where make DESIGN=rid16 handoff-views writes them.
ECO_CHANGES = $(ECO_STAGE)/changes.tsv
ECO_FLOORPLAN := $(abspath build)/rid/floorplan/floorplan.tcl
ECO_CHAINS := $(abspath build)/rid/flow/reports/asap7/rid/base/scan_chains.txt
ECO_KEPT = $(ECO_RESULTS)/6_final.gds $(ECO_FLOORPLAN) $(ECO_CHAINS) library-views
ECO_CHECK = $(MAKE) --no-print-directory DESIGN=rid $(addprefix -o ,$(ECO_KEPT)) STAMPS=$(ECO_BUILD)/stamps \
	CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_RESULTS=$(ECO_RESULTS) SCAN_CHAINS=$(ECO_CHAINS) \
	CHECKS_SOURCES=$(ECO_SOURCES) CHANGE_LIST=$(ECO_CHANGES) SPARE_FLOORPLAN=$(ECO_FLOORPLAN) \
	HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_FLOORPLAN=$(ECO_FLOORPLAN) \
	HANDOFF_CONSTRAINTS=$(ECO_SOURCES)/constraints
ECO_CHECK_STEPS := scan-shift power-seq clock-report vt-share routed-floorplan spare-check survivors spare-table \
	handoff-views handoff-check handoff-power handoff-library

# Run every step, even when one before fails, and list the result of each
eco-checks: eco-sources
	@test -f $(ECO_CHANGES) || { echo "eco-checks: no change list $(ECO_CHANGES), make eco-layout first"; exit 1; }
	mkdir -p $(ECO_BUILD)/checks
	rm -f $(ECO_BUILD)/checks/results.new
	status=0; \
	for step in $(ECO_CHECK_STEPS); do \
		echo "eco-checks: $$step"; \
		if $(ECO_CHECK) SPARE_RUN=$(ECO) SPARE_TABLE=$(ECO_BUILD)/checks/spare_groups.inc \
			SPARE_COMMAND="make eco-spare-table" $$step; then \
			echo "$$step PASS" >> $(ECO_BUILD)/checks/results.new; \
		else \
			echo "$$step FAIL" >> $(ECO_BUILD)/checks/results.new; status=1; \
		fi; \
	done; \
	mv $(ECO_BUILD)/checks/results.new $(ECO_BUILD)/checks/results.txt; \
	cat $(ECO_BUILD)/checks/results.txt; \
	exit $$status

# One step of eco-checks alone, such as eco-check-spare-check, for the faults of sign-off
eco-check-%: eco-sources
	$(ECO_CHECK) SPARE_RUN=$(ECO) SPARE_TABLE=$(ECO_BUILD)/checks/spare_groups.inc SPARE_COMMAND="make eco-spare-table" $*

# Write the spare table of the change's layout, with the spares that it uses
eco-spare-table:
	@test -n "$(SPARE_RUN)" || { echo "spares: name the run of the layout with SPARE_RUN"; exit 1; }
	$(ECO_CHECK) SPARE_RUN="$(SPARE_RUN)" SPARE_TABLE=doc/spare_groups_$(ECO:rid_%=%).inc \
		SPARE_COMMAND="make eco-spare-table" spare-table

# Change list of the layout stage
# The committed list is the one that the stage writes on rid's database, and a rebuilt list must equal it,
# so a start or a stage that gives another change stops here. eco-change-list-update writes it anew.
ECO_LIST := eco/changes.tsv
ECO_LIST_DOC := doc/eco1_changes.inc
ECO_LIST_RUN = $(PYTHON) scripts/change_list.py --changes $(ECO_CHANGES) --start $(ECO_START)/6_final.def \
	--final $(ECO_RESULTS)/6_final.def

.PHONY: eco-change-list eco-change-list-update

eco-change-list:
	mkdir -p $(ECO_BUILD)/list
	$(ECO_LIST_RUN) --out $(ECO_BUILD)/list/changes.inc
	@diff -u $(ECO_LIST) $(ECO_CHANGES) || { echo "change list: the stage joined other pins than $(ECO_LIST)"; exit 1; }
	@diff -u $(ECO_LIST_DOC) $(ECO_BUILD)/list/changes.inc || { echo "change list: differs from $(ECO_LIST_DOC)"; exit 1; }
	@echo "change list: equal to the committed one"

eco-change-list-update:
	cp $(ECO_CHANGES) $(ECO_LIST)
	$(ECO_LIST_RUN) --out $(ECO_LIST_DOC)

# Picture of the change's nets and spares, drawn with OpenROAD's viewer and kept small
eco-picture:
	grep -v '^#' $(ECO_STAGE)/changed_nets.txt > $(ECO_BUILD)/picture_nets.txt
	QT_QPA_PLATFORM=offscreen ECO_PICTURE_DEF=$(ECO_RESULTS)/6_final.def ECO_PICTURE_NETS=$(ECO_BUILD)/picture_nets.txt \
		ECO_PICTURE_PNG=$(ECO_BUILD)/change_full.png openroad -no_init -threads 4 -gui flow/eco/picture.tcl
	convert $(ECO_BUILD)/change_full.png -colors 32 PNG8:$(ECO_BUILD)/change.png

# Which of sign-off's DRC windows held the change's wiring, in the last whole run of the change or, with
# ECO_DRC_RUNS, in every run named there (such as runs of the drc check alone with other seeds)
ECO_DRC_RUNS ?= $(abspath build)/signoff/$(ECO)
eco-drc-windows:
	$(PYTHON) scripts/eco_drc_windows.py $(foreach run,$(ECO_DRC_RUNS),--drc $(run)/drc) \
		--final $(ECO_RESULTS)/6_final.def --changes $(ECO_LIST)
