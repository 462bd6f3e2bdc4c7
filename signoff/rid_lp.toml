include = "signoff/rid_lp.limits.toml"
design = "designs/rid_lp.json"

# Layout
[files]
synth = "build/rid_lp/synth/rid_lp.v"
def = "build/rid_lp/flow/results/asap7/rid_lp/base/6_final.def"
gds = "build/rid_lp/flow/results/asap7/rid_lp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "rim_off"
sdc = ["constraints/rim_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, simulated with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets beside the specification's own
[[timing.port]]
name = "smp_ready"
modes = ["func", "rim_off"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rpt_ready"
modes = ["func", "rim_off"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "hresetn"
modes = ["func", "rim_off"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "pwr_req"
modes = ["func", "rim_off"]
output_ns = [0.0, 0.5]

# Shift keeps the functional budgets against its slower clocks
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "pwr_req"
modes = ["shift"]
output_ns = [0.0, 0.5]

# Scan ports take a quarter of their chain's clock period each way
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Every port is driven by a BUFx4 and sees 4 fF outside
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Crossings between clk_core and hclk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ao.u_regs.enable", "u_ao.u_regs.u_commit.req", "u_ao.u_regs.u_clear.req", "u_ao.u_regs.snap_req",
        "u_ao.u_cfg.commit_ack", "u_ao.u_status.clear_ack", "u_ao.u_status.snap_ack"]
reason = "CTRL.ENABLE and the request and acknowledge lines of the commit, clear and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
to = ["u_ao.u_core_sync.stage"]
reason = "the board's power-good input, synchronized for the power sequencer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ao.u_core_reset.u_sync.stage"]
modes = ["func", "rim_off"]
reason = "the core reset is asserted and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ao.u_core_reset.rst", "u_ao.u_regs.hclk_rst"]
reason = "each clock's reset indicator reaches the other clock only through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ao.u_regs.seed_a", "u_ao.u_regs.seed_b", "u_ao.u_regs.drift", "u_ao.u_regs.thresh",
        "u_ao.u_regs.w_cross", "u_ao.u_regs.w_diag"]
to = ["u_ao.u_cfg.shadow_seed", "u_ao.u_cfg.shadow_wdt"]
reason = "staging is held while the commit request is up, and the shadow copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ao.u_status.snap_hold"]
to = ["u_ao.u_regs.snapshot", "u_ao.u_regs.ahb_hrdata"]
reason = "the snapshot is held while its acknowledge is up, and the hclk side copies it, or forwards it to a read, on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["pwr_ack"]
reason = "the raw pwr_ack closes the clamps through the clamp control at once; a report pushed while it falls is discarded after 3 cycles, and the sequencer then powers the domain down"

# Faults of the own checks
[[fault]]
name = "scan_flop_cut_out"
build = "python3 tests/faults/cut_scan_flop.py build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v --chain 7"
command = "make DESIGN=rid_lp scan-shift CHECKS_FLOW=build/rid_lp/flow"
says = "scan: chain 7 cycle"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v"]

[[fault]]
name = "smp_ready_unclamped"
build = "python3 tests/faults/drop_clamp.py build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v --clamp u_clamp_smp_ready"
command = "make DESIGN=rid_lp power-seq CHECKS_FLOW=build/rid_lp/flow"
says = "smp_ready is unknown"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v"]

# The gates drive the registers of rid_lp, so its leaf nets are the gated nets; their wiring is stretched 40
# times, since 12 times took one net of 16 registers only 1.8 ps over the skew limit
[[fault]]
name = "clock_leaf_stretched"
build = "python3 tests/faults/stretch_clock_leaf.py build/rid_lp/flow/results/asap7/rid_lp/base/6_final.spef --factor 40 --leaf 'u_rim/.*_gclk$'"
command = "make DESIGN=rid_lp clock-report CHECKS_FLOW=build/rid_lp/flow"
says = "CLOCK FAIL"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/6_final.def", "build/rid_lp/flow/results/asap7/rid_lp/base/6_final.spef"]

[[fault]]
name = "lanes_on_slvt"
build = "python3 tests/faults/swap_to_slvt.py build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v --unit u_rim/u_qf/"
command = "make DESIGN=rid_lp vt-share CHECKS_FLOW=build/rid_lp/flow"
says = "VT FAIL"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/6_final.v"]

[[fault]]
name = "sample_sram_mirrored"
build = "python3 tests/faults/mirror_sram.py build/rid_lp/flow/results/asap7/rid_lp/base/3_5_place_dp.def --instance u_rim/u_ingest/u_ram1/u_macro"
command = "make DESIGN=rid_lp check-floorplan"
says = "not two channels"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/3_5_place_dp.def"]

[[fault]]
name = "always_on_spare_on_rim_rail_def"
build = "python3 tests/faults/spare_other_rail.py build/rid_lp/flow/results/asap7/rid_lp/base/6_final.def"
command = "make DESIGN=rid_lp spare-check CHECKS_FLOW=build/rid_lp/flow"
says = "of the always-on L is on VDD_RIM"
needs = ["build/rid_lp/flow/results/asap7/rid_lp/base/6_final.def", "build/rid_lp/floorplan/floorplan.tcl"]

# The derivative's configuration against release 1.3's
[[fault]]
name = "report_ready_budget_dropped"
build = "python3 tests/faults/drop_config_entry.py signoff/rid_lp.toml --port rpt_ready"
command = "make lp-config"
says = "timing.port rpt_ready (func, rim_off) is missing"

# Surviving mutants of the draw, planted in the survivor testbench of the patched copy
[[fault]]
name = "window_start_clamp_open"
build = "python3 tests/faults/plant_survivor.py 14"
command = "make DESIGN=rid_lp survivors"
says = "clamp: win_start is"

[[fault]]
name = "rim_clock_gate_test_enable_low"
build = "python3 tests/faults/plant_survivor.py 18"
command = "make DESIGN=rid_lp survivors"
says = "clock: the switched clock gave"

[[fault]]
name = "sram_gate_test_enable_high"
build = "python3 tests/faults/plant_survivor.py 17 --top rid_lp"
command = "make DESIGN=rid_lp survivors"
says = "sram clock: u_rim.u_ingest.u_ram2"

[[fault]]
name = "last_column_move_stuck"
build = "python3 tests/faults/plant_survivor.py 27"
command = "make DESIGN=rid_lp survivors"
says = "chain: column"

# The project's RTL proof against release 1.3
[[fault]]
name = "threshold_bank_load_enable"
build = "python3 tests/faults/plant_enable.py"
command = "make DESIGN=rid_lp lp-proof"
says = "register u_rim.u_det.thresh_bank"

# The survivor bench's SRAM clock check
[[fault]]
name = "sram_clock_gate_held_open"
build = "python3 tests/faults/hold_sram_gate_open.py"
command = "make DESIGN=rid_lp survivors"
says = "sram clock: u_rim.u_ingest.u_ram0 clocked with ce"
