include = "signoff/rid.limits.toml"
design = "designs/rid_eco1.json"

# Layout: the changed database, and the patched RTL resynthesized for the equivalence
[files]
synth = "build/rid_eco1/synth/rid.v"
def = "build/rid_eco1/flow/results/asap7/rid/eco1/6_final.def"
gds = "build/rid_eco1/flow/results/asap7/rid/eco1/6_final.gds"

# The change is made in metal alone on rid's routed layout
[frozen]
start = "build/rid/flow/results/asap7/rid/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_ao_1_6_sdfhx1"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the spare flop that holds LOST joins a clk_core leaf of the always-on region, so the tree gains one sink; M1 to M5 and V1 to V4 carry the changed nets' wiring"

# The change adds, removes, moves and resizes no cell, and routes again only the nets of its change list
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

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

# Power over the peak interval that the sustained run prints
# Each rail is fed over the block's M9 supply pins at its own bump sites.
[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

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

# Faults of the change's own checks
[[fault]]
name = "start_cell_moved"
build = "python3 tests/faults/change_start.py build/rid/flow/results/asap7/rid/base/6_final.def"
command = "make eco-start"
says = "START FAIL: 6_final.def differs"
needs = ["build/rid/flow/results/asap7/rid/base/6_final.def", "build/rid/flow/results/asap7/rid/base/6_final.odb"]

[[fault]]
name = "report_ready_budget_dropped"
build = "python3 tests/faults/drop_config_entry.py signoff/rid_eco1.toml --port rpt_ready"
command = "make eco-config"
says = "timing.port rpt_ready (func, rim_off) is missing"

[[fault]]
name = "change_list_row_dropped"
build = "sed -i '/spare_ao_0_3_invx1/d' eco/changes.tsv"
command = "make eco-change-list"
says = "change list: the stage joined other pins"
needs = ["build/rid_eco1/stage/changes.tsv", "build/rid/flow/results/asap7/rid/base/6_final.def",
         "build/rid_eco1/flow/results/asap7/rid/eco1/6_final.def"]

[[fault]]
name = "used_spare_named_wrong"
build = "python3 tests/faults/swap_used_spare.py build/rid_eco1/stage/changes.tsv --out build/rid_eco1/stage/changes.tsv"
command = "make eco-check-spare-check"
says = "spares: FAIL spare_ao_1_6_sdfhx1/CLK is on clknet_leaf_0_u_ao_clk_ao_tap_east3229"
needs = ["build/rid_eco1/stage/changes.tsv", "build/rid_eco1/flow/results/asap7/rid/eco1/6_final.def",
         "build/rid/floorplan/floorplan.tcl"]

[[fault]]
name = "lost_flop_input_tied"
build = "python3 tests/faults/tie_flop_input.py build/rid_eco1/flow/results/asap7/rid/eco1/6_final.v --out build/rid_eco1/flow/results/asap7/rid/eco1/6_final.v"
command = "make eco-check-power-seq"
says = "LOST not set on the head report"
needs = ["build/rid_eco1/flow/results/asap7/rid/eco1/6_final.v", "build/rid_eco1/stage/changes.tsv"]

# Surviving mutants of the draw, planted in the survivor testbench of the patched copy
[[fault]]
name = "window_start_clamp_open"
build = "python3 tests/faults/plant_survivor.py 14"
command = "make eco-check-survivors"
says = "clamp: win_start is"

[[fault]]
name = "rim_clock_gate_test_enable_low"
build = "python3 tests/faults/plant_survivor.py 18"
command = "make eco-check-survivors"
says = "clock: the switched clock gave"

[[fault]]
name = "last_column_move_stuck"
build = "python3 tests/faults/plant_survivor.py 27"
command = "make eco-check-survivors"
says = "chain: column"
