# Settings that differ between the designs

# Floorplan
# The bump grid of both designs puts its last column over the always-on east strip, whose cells would otherwise
# draw their current over M9 from the south strip's sites alone. rid16 has had it since its release, and rid since
# release 1.1, where it took the VDD_AO drop from 2.24% to a third of that (the plan, Power grid and bumps).
FLOORPLAN_ARGS.rid := --east-bump-column
FLOORPLAN_ARGS.rid16 := --east-bump-column
FLOORPLAN_ARGS.rid_950mhz := --east-bump-column
# rid_lp's clock tree puts every register behind a gate. In the passes of run 42 the gates, their copies and the
# tree's buffers, with the hold buffers that they brought, took 10.6% to 11.0% of the logic area against the 2% of
# rid's tree, and 8.2% left the routed layout at 54.56% utilization.
TREE_GROWTH.rid_lp := 0.106
FLOORPLAN_ARGS.rid_lp := --east-bump-column --tree-growth $(TREE_GROWTH.rid_lp)
FLOORPLAN_ARGS := $(FLOORPLAN_ARGS.$(DESIGN))
TREE_GROWTH := $(TREE_GROWTH.$(DESIGN))

# Pictures in runs/: rid's keep their names, a derivative's start with its own
RUNS_PREFIX.rid :=
RUNS_PREFIX.rid16 := rid16_
RUNS_PREFIX.rid_950mhz := rid_950mhz_
RUNS_PREFIX.rid_lp := rid_lp_
RUNS_PREFIX := $(RUNS_PREFIX.$(DESIGN))

# Sign-off checks in CI: every function check of rid, and the design and bench checks of rid16, whose coverage
# and mutants run in its whole sign-off
CI_CHECKS.rid := lock,design,bench,coverage,mutants
CI_CHECKS.rid16 := lock,design,bench
CI_CHECKS.rid_950mhz := lock,design,bench
CI_CHECKS.rid_lp := lock,design,bench

# One library
# rid16's hand-off views stand beside rid's in one library, and each design's check reads both
# (make handoff-library). The layout flow writes every GDS file with the library name LIB, so rid16's view takes
# its own name; rid's view keeps LIB, as in its release 1.0.
LIBRARY_WITH.rid := rid16
LIBRARY_WITH.rid16 := rid
LIBRARY_WITH.rid_950mhz := rid rid16
LIBRARY_WITH := $(LIBRARY_WITH.$(DESIGN))
GDS_LIBNAME.rid :=
GDS_LIBNAME.rid16 := rid16
GDS_LIBNAME.rid_950mhz := rid_950mhz
GDS_LIBNAME.rid_lp := rid_lp
GDS_LIBNAME := $(GDS_LIBNAME.$(DESIGN))

# Engineering change
# rid_eco1 is release 1.3 of rid: a metal-only change on rid's routed database, built in a folder of its
# own whatever DESIGN is
ECO := rid_eco1
ECO_BUILD := $(abspath build)/$(ECO)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := rtl tb model constraints design.json
ECO_CONFIG := signoff/$(ECO).toml
ECO_START := $(abspath build)/rid/flow/results/asap7/rid/base
ECO_DIGESTS := eco/start.sha256

# The change's routing keeps to M2 to M4, the lowest layers that reach every pin it joins without a detour, so
# that M6 to M9 and their vias stay exactly as in rid's database
ECO_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M4

# Speed grade
# rid_950mhz is release 1.3's function with clk_core at 950 MHz, in a layout of its own. Its sources are the change's
# patched copy with the top under the grade's name (scripts/derive_top.py), so the inputs of that copy are those of
# its synthesis and bench. Its constraints set the period and read rid's.
GRADE := rid_950mhz
GRADE_SOURCES := $(abspath build)/$(GRADE)/src
SOURCES.rid := .
SOURCES.rid16 := .
SOURCES.rid_950mhz := $(GRADE_SOURCES)

# Low-power derivative
# rid_lp is release 1.3's function at 850 MHz with its SRAMs and idle registers clock-gated. Its sources are the
# change's patched copy with the power patches of lp/ applied on top and the top under its own name.
LP := rid_lp
LP_SOURCES := $(abspath build)/$(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
SOURCES.rid_lp := $(LP_SOURCES)

SOURCES := $(SOURCES.$(DESIGN))
SOURCE_COPY := $(if $(filter $(GRADE),$(DESIGN)),$(GRADE_SOURCES)/applied,$(if $(filter $(LP),$(DESIGN)),$(LP_SOURCES)/applied))
SOURCE_INPUTS := $(RTL) $(if $(filter $(GRADE) $(LP),$(DESIGN)),$(ECO_PATCHES) scripts/derive_top.py) \
	$(if $(filter $(LP),$(DESIGN)),$(LP_PATCHES))
CONSTRAINTS.rid := constraints
CONSTRAINTS.rid16 := constraints
CONSTRAINTS.rid_950mhz := constraints/rid_950mhz
CONSTRAINTS.rid_lp := constraints
CONSTRAINTS := $(CONSTRAINTS.$(DESIGN))
LAYOUT_SDC.rid := constraints/rid.sdc
LAYOUT_SDC.rid16 := constraints/rid.sdc
LAYOUT_SDC.rid_950mhz := constraints/rid_950mhz/rid_950mhz.sdc
LAYOUT_SDC.rid_lp := constraints/rid.sdc
