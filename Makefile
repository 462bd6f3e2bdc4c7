# Belfort-RID build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Design
# rid is the released block with 8 columns; rid16 is its derivative with the planned 16, whose top is rid's
# with another column count (scripts/derive_top.py). rid_950mhz is the speed grade of release 1.3 at 950 MHz,
# whose top is the change's patched rid.sv under its own name. rid_lp is release 1.3's function at 850 MHz with
# clock gating, whose sources are the change's with the power patches of lp/. One flow and one set of scripts serve
# them all, chosen by DESIGN, and each design builds in a folder of its own.
DESIGNS := rid rid16 rid_950mhz rid_lp
DESIGN ?= rid
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN is $(DESIGN), not one of $(DESIGNS))
endif
export RID_DESIGN := $(DESIGN)
DESIGN_JSON := $(if $(filter rid,$(DESIGN)),design.json,designs/$(DESIGN).json)

BUILD := $(abspath build)/$(DESIGN)
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

RTL = $(sort $(wildcard rtl/*.sv))
BENCH = $(sort $(wildcard tb/*.sv tb/models/*.sv))
MODEL = $(sort $(wildcard model/*.py))
CASES = $(sort $(wildcard tests/cases/*/*))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff/$(DESIGN)

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage runs again
# when its inputs change in content, not in date. The third argument names what must be built first.
define content_stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum /dev/null $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: all model cases cases-unchanged bench signoff signoff-level ci ci-bench early derived-top derived-unchanged FORCE
FORCE:

# The layout flow starts from the synthesized netlist, and CI checks the last design that its placement gives
LAYOUT_NETLIST := $(BUILD)/synth/$(DESIGN).v
PLACED_DEF = $(LAYOUT_RESULTS)/3_5_place_dp.def
PLACED_NETLIST := $(BUILD)/equiv/placed.v

# The settings that differ between the designs come first, since the rules' prerequisites name them
include mk/designs.mk $(sort $(wildcard tools/*.mk)) $(filter-out mk/designs.mk,$(sort $(wildcard mk/*.mk)))

all: model cases bench synth equiv final

# Reference model and its tests
$(eval $(call content_stamp,model,$(MODEL)))

$(BUILD)/model/pass: $(STAMPS)/model.sha
	mkdir -p $(@D)
	$(PYTHON) -m pytest -q model
	touch $@

model: $(BUILD)/model/pass

# Test cases, written by the model into tests/cases
$(BUILD)/model/cases: $(STAMPS)/model.sha
	mkdir -p $(@D)
	$(PYTHON) -m model.make_cases
	touch $@

cases: $(BUILD)/model/cases

# Testbench on the RTL, by sign-off, ahead of the layout
# The lock is left to the sign-off run and CI, so that a bench that differs from its locked copy still lets the
# layout build.
$(eval $(call content_stamp,bench,$(SOURCE_INPUTS) $(BENCH) $(CASES) $(DESIGN_JSON) $(wildcard signoff/*.toml),$(BUILD)/model/cases $(SOURCE_COPY)))

$(BUILD)/bench/pass: $(STAMPS)/bench.sha
	mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/bench
	touch $@

bench: $(BUILD)/bench/pass

# Continuous integration: the bench, its coverage and its mutants, the flow through placement, its equivalence
# and its constraints
CI_CHECKS ?= $(CI_CHECKS.$(DESIGN))

ci-bench: $(SOURCE_COPY)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early: place-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The designs' steps and the change's run side by side, each in order. The grade's RTL and bench are the change's,
# so its coverage, mutants and survivors run in the change's lane alone; its lane runs the bench at its own period.
CI_STEPS := rid: model cases-unchanged ci-bench survivors place-ci check-floorplan equiv-placed early \
	-- rid16: derived-unchanged rid16-ci-bench rid16-survivors rid16-place-ci rid16-early \
	-- $(ECO): eco-sources eco-ci eco-check-survivors eco-config \
	-- $(GRADE): grade-config rid_950mhz-busy-range rid_950mhz-ci-bench rid_950mhz-place-ci rid_950mhz-equiv-placed rid_950mhz-early \
	-- $(LP): lp-config rid_lp-lp-proof rid_lp-survivors rid_lp-ci-bench rid_lp-place-ci rid_lp-equiv-placed rid_lp-early

# The lanes of the change, the grade and rid_lp share the change's source copy, and each design keeps its own
# stamp of it, so every copy is made before the lanes start and no two lanes make one at once.
ci:
	$(MAKE) --no-print-directory DESIGN=rid eco-sources
	$(MAKE) --no-print-directory DESIGN=$(GRADE) grade-sources
	$(MAKE) --no-print-directory DESIGN=$(LP) lp-sources lp-test-sources
	scripts/run_steps.sh $(CI_STEPS)

# A derivative's goal, such as rid16-place, with DESIGN set to it
rid16-%:
	$(MAKE) --no-print-directory DESIGN=rid16 $*

rid_950mhz-%:
	$(MAKE) --no-print-directory DESIGN=rid_950mhz $*

rid_lp-%:
	$(MAKE) --no-print-directory DESIGN=rid_lp $*

# The derivative's top, written from rid's
derived-top:
	$(PYTHON) scripts/derive_top.py --name rid16 --columns 16 --out rtl/rid16.sv

derived-unchanged:
	$(PYTHON) scripts/derive_top.py --name rid16 --columns 16 --out rtl/rid16.sv --check

# The committed cases must be what the model writes
cases-unchanged:
	$(PYTHON) -m model.make_cases
	git diff --exit-code --stat -- tests/cases

# One level and its hand-off views, then sign-off under the release bars, the own checks and the IR maps, each
# run even when one before fails. The views come first because a fault of sign-off damages a copy of them; a
# design whose views stand in one library with another's (LIBRARY_WITH) builds the other's views first too.
# rid's sign-off also takes its engineering change, after rid's own.
# The candidate rid_lp signs off without the release bars, so that an item of its work may stand open in tb/pending.
SIGNOFF_FLAGS ?= $(if $(filter $(LP),$(DESIGN)),,--release)
SIGNOFF_CHANGES := $(if $(filter rid,$(DESIGN)),$(ECO))

signoff-level: all handoff-views library-views $(if $(SIGNOFF_CHANGES),eco-sources eco-synth eco-layout)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	for change in $(SIGNOFF_CHANGES); do \
		signoff run signoff/$$change.toml $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) eco-start || status=1; \
		$(MAKE) eco-config || status=1; \
		$(MAKE) eco-change-list || status=1; \
		$(MAKE) eco-checks || status=1; \
	done; \
	exit $$status

# make signoff takes every released level in turn, rid with its change, rid16 and the speed grade, each even when
# one before fails. The candidate rid_lp signs off alone (make DESIGN=rid_lp signoff) until its release. With
# DESIGN on the command line it takes that level alone.
RELEASED := rid rid16 rid_950mhz

ifeq ($(origin DESIGN),command line)
signoff: signoff-level
else
signoff:
	status=0; \
	for design in $(RELEASED); do \
		$(MAKE) --no-print-directory DESIGN=$$design signoff || status=1; \
	done; \
	exit $$status
endif
