# Settings that differ between the designs

# Floorplan
# The bump grid of both designs puts its last column over the always-on east strip, whose cells would otherwise
# draw their current over M9 from the south strip's sites alone. rid16 has had it since its release, and rid since
# release 1.1, where it took the VDD_AO drop from 2.24% to a third of that (the plan, Power grid and bumps).
FLOORPLAN_ARGS.rid := --east-bump-column
FLOORPLAN_ARGS.rid16 := --east-bump-column
FLOORPLAN_ARGS := $(FLOORPLAN_ARGS.$(DESIGN))

# Pictures in runs/: rid's keep their names, a derivative's start with its own
RUNS_PREFIX.rid :=
RUNS_PREFIX.rid16 := rid16_
RUNS_PREFIX := $(RUNS_PREFIX.$(DESIGN))

# Sign-off checks in CI: every function check of rid, and the design and bench checks of rid16, whose coverage
# and mutants run in its whole sign-off
CI_CHECKS.rid := lock,design,bench,coverage,mutants
CI_CHECKS.rid16 := lock,design,bench

# One library
# rid16's hand-off views stand beside rid's in one library, and each design's check reads both
# (make handoff-library). The layout flow writes every GDS file with the library name LIB, so rid16's view takes
# its own name; rid's view keeps LIB, as in its release 1.0.
LIBRARY_WITH.rid := rid16
LIBRARY_WITH.rid16 := rid
LIBRARY_WITH := $(LIBRARY_WITH.$(DESIGN))
GDS_LIBNAME.rid :=
GDS_LIBNAME.rid16 := rid16
GDS_LIBNAME := $(GDS_LIBNAME.$(DESIGN))
