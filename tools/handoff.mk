# Hand-off views of the design that DESIGN names, written by laypnr from the routed database

HANDOFF_THREADS ?= 4
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_BUILD)/handoff-logs
HANDOFF_RUN = laypnr -threads $(HANDOFF_THREADS) -exit

# The routed database of the layout flow, and the floorplan that placed its bumps
# A metal-only change points these at its own results and at the floorplan that it keeps, and its views go to its
# own folder (HANDOFF_BUILD), with the constraints of its patched copy.
HANDOFF_RESULTS ?= $(BUILD)/flow/results/asap7/$(DESIGN)/base
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF := $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS := $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF := $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_FLOORPLAN ?= $(BUILD)/floorplan/floorplan.tcl
HANDOFF_CONSTRAINTS ?= $(CONSTRAINTS)

# Liberty of each corner, for the threshold voltages that the layout flow uses
# The SRAMs have one typical view, which serves every corner. The kit gives the FF file of the RVT simple cells
# under two names (one a link to the other), so only the first name of each group is read, as the layout flow does.
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)
handoff_libs = $(foreach vt,$(HANDOFF_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram_256x64.lib
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Views
HANDOFF_MODES := func rim_off shift
HANDOFF_RAILS := VDD_AO VDD_RIM VSS
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_LIBERTY) \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/$(DESIGN).upf
HANDOFF_MAPS := $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/$(DESIGN)_ir_$(rail).png)

# The IR maps come from the last whole sign-off run, which must have read this routed DEF
HANDOFF_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))
HANDOFF_IR := $(HANDOFF_SIGNOFF)/ir

.PHONY: handoff handoff-views handoff-ir handoff-check handoff-power handoff-library library-views ir-pictures \
	bump-table

handoff: handoff-views handoff-ir handoff-check handoff-power handoff-library $(HANDOFF_DIR)/SHA256SUMS
handoff-views: $(HANDOFF_VIEWS)
handoff-ir: $(HANDOFF_MAPS)
handoff-check: $(STAMPS)/handoff-check.pass
handoff-power: $(STAMPS)/handoff-power.pass

# Hash the routed database once, so each view's stamp hashes only this small file
HANDOFF_LAYOUT := $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF)
$(eval $(call content_stamp,handoff-layout,$(HANDOFF_LAYOUT),$(HANDOFF_GDS) $(HANDOFF_SPEF)))

# Copy the layout and its parasitics
# A design with its own GDS library name (GDS_LIBNAME in mk/designs.mk) takes it here; every other record is
# copied as the layout flow wrote it. The kit has one set of extraction rules, so one SPEF serves every corner.
$(eval $(call content_stamp,handoff-gds,$(STAMPS)/handoff-layout.sha scripts/gds_libname.py mk/designs.mk, \
	$(STAMPS)/handoff-layout.sha))

$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMPS)/handoff-gds.sha
	mkdir -p $(@D)
	$(if $(GDS_LIBNAME),$(PYTHON) scripts/gds_libname.py $(HANDOFF_GDS) $@ --name $(GDS_LIBNAME),cp $(HANDOFF_GDS) $@)

$(HANDOFF_DIR)/$(DESIGN).spef: $(STAMPS)/handoff-layout.sha
	mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

# Copy the power intent
$(eval $(call content_stamp,handoff-upf,upf/rid.upf))

$(HANDOFF_DIR)/$(DESIGN).upf: $(STAMPS)/handoff-upf.sha
	mkdir -p $(@D)
	cp upf/rid.upf $@

# Derive the domains and isolation that the layout reads
HANDOFF_LAYOUT_UPF := $(HANDOFF_BUILD)/upf/rid_layout.upf
$(eval $(call content_stamp,handoff-layout-upf,upf/rid.upf scripts/upf_layout.py))

$(HANDOFF_LAYOUT_UPF): $(STAMPS)/handoff-layout-upf.sha
	mkdir -p $(@D)
	$(PYTHON) scripts/upf_layout.py upf/rid.upf $@

# Hold the routed layout to the power intent, and its used spares to the change list (CHANGE_LIST, mk/checks.mk)
$(eval $(call content_stamp,handoff-power,$(STAMPS)/handoff-layout.sha $(STAMPS)/handoff-layout-upf.sha \
	flow/handoff/power_intent.tcl $(CHANGE_LIST),$(STAMPS)/handoff-layout.sha $(HANDOFF_LAYOUT_UPF)))

$(STAMPS)/handoff-power.pass: $(STAMPS)/handoff-power.sha
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_UPF=upf/rid.upf HANDOFF_LAYOUT_UPF=$(HANDOFF_LAYOUT_UPF) \
		HANDOFF_CHANGES=$(CHANGE_LIST) $(HANDOFF_RUN) flow/handoff/power_intent.tcl 2>&1 \
		| tee $(HANDOFF_LOGS)/power_intent.log
	touch $@

# Hold a given database to the power intent, with no prerequisites
# The faults of sign-off run this in a copy of the project that holds only the database and the UPF, so make must
# not try to rebuild the layout. The layout part of the UPF is derived into a folder of its own.
POWER_ODB ?=
POWER_WORK ?= build/$(DESIGN)/power-odb

.PHONY: handoff-power-odb handoff-power-spare-fault

handoff-power-odb:
	@test -f "$(POWER_ODB)" || { echo "power: FAIL POWER_ODB names no database ('$(POWER_ODB)')"; exit 1; }
	mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/upf_layout.py upf/rid.upf $(POWER_WORK)/rid_layout.upf
	HANDOFF_ODB=$(POWER_ODB) HANDOFF_UPF=upf/rid.upf HANDOFF_LAYOUT_UPF=$(POWER_WORK)/rid_layout.upf \
		$(HANDOFF_RUN) flow/handoff/power_intent.tcl 2>&1 | tee $(POWER_WORK)/power_intent.log

# Plant an always-on spare on VDD_RIM into a given database, which is written back
handoff-power-spare-fault:
	@test -f "$(POWER_ODB)" || { echo "spare fault: POWER_ODB names no database ('$(POWER_ODB)')"; exit 1; }
	SPARE_FAULT_ODB=$(POWER_ODB) SPARE_FAULT_NAME=$(SPARE_FAULT_NAME) $(HANDOFF_RUN) tests/faults/spare_other_rail.tcl

# Write the abstract and the netlists
$(eval $(call content_stamp,handoff-abstract,$(STAMPS)/handoff-layout.sha flow/handoff/abstract.tcl, \
	$(STAMPS)/handoff-layout.sha))

$(HANDOFF_ABSTRACT) &: $(STAMPS)/handoff-abstract.sha
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
		HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(DESIGN).pg.v \
		$(HANDOFF_RUN) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log

# Write one timing view a session, each with its own corner alone
define handoff_liberty
$(call content_stamp,handoff-liberty-$(1),$(STAMPS)/handoff-layout.sha flow/handoff/timing_model.tcl \
	$(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) $(HANDOFF_SDC_HELPER) $(call handoff_libs,$(1)),$(STAMPS)/handoff-layout.sha)

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(STAMPS)/handoff-liberty-$(1).sha
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1)))" HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/func.sdc) HANDOFF_LIBERTY=$$@ \
		$(HANDOFF_RUN) flow/handoff/timing_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/liberty_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# Write each mode's constraints flat, with every corner loaded
HANDOFF_ALL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner)))
HANDOFF_CORNER_LIBS := $(foreach corner,$(HANDOFF_CORNERS), \
	HANDOFF_LIBS_$(corner)="$(strip $(call handoff_libs,$(corner)))")

define handoff_constraints
$(call content_stamp,handoff-sdc-$(1),$(STAMPS)/handoff-layout.sha flow/handoff/constraints.tcl \
	$(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) $(HANDOFF_SDC_HELPER) $(HANDOFF_ALL_LIBS),$(STAMPS)/handoff-layout.sha)

$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc: $(STAMPS)/handoff-sdc-$(1).sha
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_CORNER_LIBS) HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/$(1).sdc) HANDOFF_OUT=$$@ \
		$(HANDOFF_RUN) flow/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$(1).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# Draw the static drop of each rail
HANDOFF_IR_INPUTS := scripts/ir_map.py $(HANDOFF_DEF) $(HANDOFF_FLOORPLAN) upf/rid.upf signoff/$(DESIGN).limits.toml
$(eval $(call content_stamp,handoff-ir,$(HANDOFF_IR_INPUTS) $(wildcard $(HANDOFF_SIGNOFF)/report.json \
	$(HANDOFF_IR)/*.voltage.csv),$(HANDOFF_DEF) $(HANDOFF_FLOORPLAN)))

$(HANDOFF_MAPS) &: $(STAMPS)/handoff-ir.sha
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_MAPS)
	python3 scripts/ir_map.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) --floorplan $(HANDOFF_FLOORPLAN) \
		--upf upf/rid.upf --limits signoff/$(DESIGN).limits.toml --name $(DESIGN) --out $(HANDOFF_DIR) $(HANDOFF_RAILS)

# Draw small IR maps for the run records
# Rerun after each whole sign-off run, or point HANDOFF_SIGNOFF at another run's folder.
IR_PICTURES = $(foreach rail,$(HANDOFF_RAILS),runs/$(RUNS_PREFIX)ir_$(rail).png)

ir-pictures: $(STAMPS)/handoff-ir.sha
	mkdir -p $(BUILD)/ir-pictures
	python3 scripts/ir_map.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) --floorplan $(HANDOFF_FLOORPLAN) \
		--upf upf/rid.upf --limits signoff/$(DESIGN).limits.toml --name $(DESIGN) --out $(BUILD)/ir-pictures --pixels-per-um 2 \
		$(HANDOFF_RAILS)
	$(foreach rail,$(HANDOFF_RAILS),cp $(BUILD)/ir-pictures/$(DESIGN)_ir_$(rail).png runs/$(RUNS_PREFIX)ir_$(rail).png;)
	@echo "ir-pictures: $(IR_PICTURES) from $(HANDOFF_SIGNOFF)"

# Print the bump assignment for the integration notes
bump-table: $(HANDOFF_FLOORPLAN)
	$(PYTHON) scripts/bump_table.py --name $(DESIGN) $(HANDOFF_FLOORPLAN)

# Hold the abstract, the netlist and the timing views to each other and to the bump sites
HANDOFF_CHECKED := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LIBERTY) $(HANDOFF_FLOORPLAN)
$(eval $(call content_stamp,handoff-check,flow/handoff/check_views.tcl $(HANDOFF_CHECKED),$(HANDOFF_CHECKED)))

$(STAMPS)/handoff-check.pass: $(STAMPS)/handoff-check.sha
	tclsh flow/handoff/check_views.tcl $(HANDOFF_FLOORPLAN) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
		$(HANDOFF_LIBERTY)
	touch $@

# List the views with their checksums
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_MAPS) $(STAMPS)/handoff-check.pass
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS) $(HANDOFF_MAPS)) > $(@F)
	@echo "handoff: $(words $(HANDOFF_VIEWS) $(HANDOFF_MAPS)) views in $(HANDOFF_DIR)"

# One library: this design's views beside those of the designs that LIBRARY_WITH names (mk/designs.mk)
# The other designs' views come from their own builds. The names check reads every view of each, the timing run
# of each corner reads both abstracts and both designs' timing views of that corner, once together and once each
# alone, and the layout step reads both GDS files into one layout.
LIBRARY_DESIGNS := $(DESIGN) $(LIBRARY_WITH)
LIBRARY_DIR := $(HANDOFF_BUILD)/library
LIBRARY_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
library_folder = $(if $(filter $(1),$(DESIGN)),$(HANDOFF_DIR),$(abspath build)/$(1)/handoff)
library_views = $(foreach suffix,.gds .lef .v .pg.v .spef .upf _SS.lib _TT.lib _FF.lib _func.sdc _rim_off.sdc \
	_shift.sdc,$(call library_folder,$(1))/$(1)$(suffix))
LIBRARY_BLOCKS := $(foreach design,$(LIBRARY_DESIGNS),$(design)=$(call library_folder,$(design)))
LIBRARY_CHECK = $(PYTHON) scripts/check_library.py $(LIBRARY_BLOCKS)
LIBRARY_LOGS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,joint $(LIBRARY_DESIGNS), \
	$(corner):$(kind):$(LIBRARY_DIR)/timing_$(corner)_$(kind).log))

# The other designs' views, made by their own builds
library-views:
	$(foreach design,$(LIBRARY_WITH),$(MAKE) --no-print-directory DESIGN=$(design) handoff-views &&) true

handoff-library: $(if $(LIBRARY_WITH),$(STAMPS)/handoff-library.pass)

$(eval $(call content_stamp,handoff-library,scripts/check_library.py flow/handoff/library.tcl $(LIBRARY_TECH_LEF) \
	$(foreach design,$(LIBRARY_DESIGNS),$(call library_views,$(design))),$(HANDOFF_VIEWS) library-views))

# A timing run of one corner: KIND is joint, or a design's name for that design alone
library_run = LIBRARY_CORNER=$(1) LIBRARY_DESIGNS="$(if $(filter joint,$(2)),$(LIBRARY_DESIGNS),$(2))" \
	LIBRARY_TECH_LEF=$(LIBRARY_TECH_LEF) \
	LIBRARY_LEFS="$(foreach design,$(if $(filter joint,$(2)),$(LIBRARY_DESIGNS),$(2)),$(call library_folder,$(design))/$(design).lef)" \
	LIBRARY_LIBS="$(foreach design,$(if $(filter joint,$(2)),$(LIBRARY_DESIGNS),$(2)),$(call library_folder,$(design))/$(design)_$(1).lib)" \
	LIBRARY_NETLIST=$(LIBRARY_DIR)/sector/$(2).v $(HANDOFF_RUN) flow/handoff/library.tcl > $(LIBRARY_DIR)/timing_$(1)_$(2).log 2>&1

$(STAMPS)/handoff-library.pass: $(STAMPS)/handoff-library.sha
	rm -rf $(LIBRARY_DIR)
	mkdir -p $(LIBRARY_DIR)
	$(LIBRARY_CHECK) --sector $(LIBRARY_DIR)/sector
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,joint $(LIBRARY_DESIGNS),$(call library_run,$(corner),$(kind)) && )) true
	$(LIBRARY_CHECK) --layout $(LIBRARY_DIR)/library.gds --timing $(LIBRARY_LOGS) 2>&1 | tee $(LIBRARY_DIR)/check.log
	touch $@
