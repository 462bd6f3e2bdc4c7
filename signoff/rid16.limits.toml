# Belfort-RID sign-off limits of the 16-column derivative rid16
# The planned size is about 70,000 placed cells at 16 columns; the ceiling below is twice it.

kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 2.4

[power]
workload = "test=sustained"
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram_256x64 = 0.7

[routing]
top_layer = "M7"

# Functional clocks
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

# Sample port
[[timing.port]]
name = "smp_*"
modes = ["func", "rim_off"]
input_ns = [0.0, 0.5]

# Report port
[[timing.port]]
name = "rpt_*"
modes = ["func", "rim_off"]
output_ns = [0.0, 0.47]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func", "rim_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Throughput: cycles per 256-sample pass, from the sustained run
[[goal]]
figure = "pass_cycles"
value = "bench_window_cycles * bench_columns / 2048.0"
max = 264

# The derivative has the planned 16 columns, so a window takes 128 passes
[[goal]]
figure = "columns"
value = "bench_columns"
min = 16
max = 16

# Outline of the derivative, from 54% utilization of its first synthesis: 226.044 x 161.46 um, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 36400
max = 36550
