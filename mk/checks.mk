# Own gate-level checks of the design that DESIGN names

CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_FLOW ?= $(BUILD)/flow
CHECKS_RESULTS ?= $(CHECKS_FLOW)/results/asap7/$(DESIGN)/base
CHECKS_REPORTS ?= $(CHECKS_FLOW)/reports/asap7/$(DESIGN)/base
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FINAL_DEF ?= $(CHECKS_RESULTS)/6_final.def
FINAL_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
SCAN_CHAINS ?= $(CHECKS_REPORTS)/scan_chains.txt
CHECKS_THREADS ?= 4

# A metal-only change runs the checks with the testbenches and constraints of its patched copy, and names the spares
# that it uses in its change list
CHECKS_SOURCES ?= $(SOURCES)
CHECKS_CONSTRAINTS ?= $(CHECKS_SOURCES)/$(CONSTRAINTS)
CHANGE_LIST ?=

# The simulator and the timer come from the tool includes as SIMULATE and OPENROAD_EXE.
export SIMULATE

.PHONY: checks scan-shift power-seq clock-report vt-share routed-floorplan

checks: scan-shift power-seq clock-report vt-share routed-floorplan spare-check survivors

# Shift a pattern through every chain
scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS) $(SOURCE_COPY)
	python3 tests/scan/run_scan.py --top $(DESIGN) --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(CHECKS_BUILD)/scan $(if $(CHANGE_LIST),--changes $(CHANGE_LIST))

# Power the switched domain off, on and off with its outputs unknown
# The run takes the simulator on one thread, so that a faulted netlist gives the same outcome on every machine.
power-seq: $(FINAL_NETLIST) $(SOURCE_COPY)
	SIMULATE="$(SIMULATE_STEADY)" python3 $(CHECKS_SOURCES)/tests/power_seq/run_power_seq.py --top $(DESIGN) --netlist $(FINAL_NETLIST) \
		--design $(DESIGN_JSON) --work $(CHECKS_BUILD)/power_seq

# Measure clk_core insertion delay and skew at both corners
clock-report: $(FINAL_DEF) $(FINAL_SPEF)
	@test -n "$(OPENROAD_EXE)" || { echo "clock: OPENROAD_EXE names no timer"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/clock
	status=0; \
	for corner in SS FF; do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) \
		CLOCK_SDC=$(abspath $(CHECKS_CONSTRAINTS)/func.sdc) \
		CLOCK_TABLE=$(CHECKS_BUILD)/clock/$$corner.tsv \
		$(OPENROAD_EXE) -threads $(CHECKS_THREADS) -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Hold the routed layout to the floorplan targets, utilization within half a point
routed-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --limits signoff/$(DESIGN).limits.toml \
		--lef $(FLOW_HOME)/platforms/asap7/lef --routed --def $(FINAL_DEF) $(if $(CHANGE_LIST),--changes $(CHANGE_LIST))

# Count the SLVT share
vt-share: $(FINAL_NETLIST)
	python3 scripts/vt_share.py $(FINAL_NETLIST)

# Power of each rail over the peak interval of the last whole sign-off run, for the integration notes
.PHONY: rail-power
rail-power:
	$(PYTHON) scripts/rail_power.py --signoff $(SIGNOFF_OUT) --netlist $(BUILD)/handoff/$(DESIGN).pg.v \
		--limits signoff/$(DESIGN).limits.toml

# Spare cells of the routed layout
# The table and the check read the flow's settings for the design, so a design without spares (rid16) passes the
# check only when its layout holds none.
SPARE_RUN ?=
SPARE_FLOORPLAN ?= $(BUILD)/floorplan/floorplan.tcl
SPARE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
SPARE_TABLE ?= doc/spare_groups.inc
SPARE_COMMAND ?= make spare-table
SPARE_ARGS = --def $(FINAL_DEF) --lef $(SPARE_LEF) --floorplan $(SPARE_FLOORPLAN) --config flow/config.mk \
	--design $(DESIGN) $(if $(CHANGE_LIST),--changes $(CHANGE_LIST))

.PHONY: spare-table spare-check

# Write the table of the spare groups
spare-table: $(FINAL_DEF)
	@test -n "$(SPARE_RUN)" || { echo "spares: name the run of the layout with SPARE_RUN"; exit 1; }
	$(PYTHON) scripts/spare_table.py $(SPARE_ARGS) --run "$(SPARE_RUN)" --command "$(SPARE_COMMAND)" --out $(SPARE_TABLE)

# Check the spare groups
spare-check: $(FINAL_DEF)
	$(PYTHON) scripts/spare_table.py $(SPARE_ARGS) --check

# Busy bit lengths of COMMIT and CLEAR
# The testbench sweeps the phase of clk_core against hclk at each period (ps), and the shortest and longest lengths
# must equal the bounds that scripts/busy_bounds.py derives for that period. 950 and 1400 ps were not used to write
# the derivation. A second run writes 0 to 13 hclk cycles after each of a series of core resets, where every
# length must lie within the bounds. Each design sweeps its own register slave.
BUSY_BUILD ?= $(abspath build)/busy
BUSY_RTL ?= $(SOURCES)/rtl
BUSY_UNITS := rid_ao rid_reset_sync rid_sync rid_ahb_regs rid_req_source rid_cfg_bridge rid_status_bridge \
	rid_pwr_seq rid_rpt_port
BUSY_HCLK_PS ?= 2500
BUSY_PERIODS ?= 1176 1052 950 1400
BUSY_SWEEP ?= +phases=200 +writes=64 +neighbours=0

.PHONY: busy-range

busy-range: $(SOURCE_COPY)
	mkdir -p $(BUSY_BUILD)
	printf '%s\n' $(foreach unit,$(BUSY_UNITS),$(abspath $(BUSY_RTL)/$(unit).sv)) \
		$(abspath tests/busy/busy_range_tb.sv) > $(BUSY_BUILD)/files.f
	status=0; \
	$(foreach period,$(BUSY_PERIODS),bounds=$$($(PYTHON) scripts/busy_bounds.py --hclk-ps $(BUSY_HCLK_PS) \
		--core-ps $(period) --plusargs) || status=1; \
		for mode in sweep core_reset; do \
			(cd $(BUSY_BUILD) && $(SIMULATE) busy_range_tb files.f $(BUSY_SWEEP) +hclk_ps=$(BUSY_HCLK_PS) \
			+core_ps=$(period) $$bounds +$$mode) | tee $(BUSY_BUILD)/$(period)_$$mode.log || status=1; \
			grep -q "^BUSY RANGE PASS" $(BUSY_BUILD)/$(period)_$$mode.log || status=1; \
		done;) \
	exit $$status
