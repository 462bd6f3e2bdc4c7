# Belfort-RID sign-off limits of the low-power derivative rid_lp (rid 1.2 function at 850 MHz, clock-gated)

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[power]
workload = "test=sustained"
# The peak interval of the sustained run: every column accumulates and both lanes work
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# The SRAM estimates of the requirements at 850 MHz
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram_256x64 = 0.7

[routing]
top_layer = "M7"

# Functional clocks: clk_core at 850 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "rim_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "rim_off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Sample port: samples and strobe in, ready out
[[timing.port]]
name = "smp_*"
modes = ["func", "rim_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Report port: reports out, ready in
[[timing.port]]
name = "rpt_*"
modes = ["func", "rim_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func", "rim_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "hresetn"
modes = ["func", "rim_off"]
input_ns = [0.0, 1.0]

# Power handshake
[[timing.port]]
name = "pwr_req"
modes = ["func", "rim_off"]
output_ns = [0.0, 0.5]

# Throughput: cycles per 256-sample pass, from the sustained run
[[goal]]
figure = "pass_cycles"
value = "bench_window_cycles * bench_columns / 2048.0"
max = 264

# The derivative keeps the 8 columns of rid
[[goal]]
figure = "columns"
value = "bench_columns"
min = 8
max = 8

# Power at the peak interval of the sustained run, the SRAM estimates included: rid 1.2 drew 51.59 mW
[[goal]]
figure = "power_mw"
max = 33.0

# The peak interval is 70 clk_core cycles of a steady-state pass
[[goal]]
figure = "workload_ns"
min = 81.5
max = 83.2
