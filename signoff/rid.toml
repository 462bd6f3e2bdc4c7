include = "signoff/rid.limits.toml"
design = "design.json"

# Layout
[files]
synth = "build/synth/rid.v"
def = "build/flow/results/asap7/rid/base/6_final.def"
gds = "build/flow/results/asap7/rid/base/6_final.gds"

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

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
