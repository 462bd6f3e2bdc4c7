# Power table of a signed-off level

# The table reads a whole sign-off output: its power at the peak interval, by class and unit, and the flops that
# stay idle there. For the energy of one whole window it simulates the sustained test on that output's netlist and
# times that window's activity on that output's layout, the same way for every level (make power-table
# POWER_LEVEL=rid_eco1, or rid_lp, with POWER_SIGNOFF for an output kept elsewhere).
.PHONY: power-table

POWER_LEVEL ?= $(DESIGN)
POWER_SIGNOFF ?= build/signoff/$(POWER_LEVEL)
POWER_BUILD ?= $(abspath build)/power/$(POWER_LEVEL)
POWER_TIMER ?= openroad
POWER_FLAGS ?= --window --check-peak

# The change keeps rid's top and limits
POWER_TOP.$(ECO) := rid
POWER_TOP ?= $(or $(POWER_TOP.$(POWER_LEVEL)),$(POWER_LEVEL))
POWER_LIMITS.$(ECO) := signoff/rid.limits.toml
POWER_LIMITS ?= $(or $(POWER_LIMITS.$(POWER_LEVEL)),signoff/$(POWER_LEVEL).limits.toml)
POWER_SOURCES.$(ECO) := $(ECO_SOURCES)
POWER_SOURCES.$(LP) := $(LP_SOURCES)
POWER_SOURCES.$(GRADE) := $(GRADE_SOURCES)
POWER_SOURCES ?= $(or $(POWER_SOURCES.$(POWER_LEVEL)),.)

# The sign-off output and the level's source copy are read as they stand, so the table never rebuilds what it reports
power-table:
	@test -n "$(SIMULATE_ACTIVITY)" || { echo "power-table: SIMULATE_ACTIVITY names no simulation command"; exit 1; }
	@test -f $(POWER_SOURCES)/tb/rid_tb.sv || { echo "power-table: no testbench in $(POWER_SOURCES)"; exit 1; }
	mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/power_table.py --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --top $(POWER_TOP) \
		--sources $(POWER_SOURCES) --simulate "$(SIMULATE_ACTIVITY)" --openroad "$(POWER_TIMER)" \
		--work $(POWER_BUILD) --json $(POWER_BUILD)/power_table.json $(POWER_FLAGS) \
		| tee $(POWER_BUILD)/power_table.txt
