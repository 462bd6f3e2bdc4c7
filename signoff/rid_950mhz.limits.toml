# Belfort-RID sign-off limits of the 950 MHz speed grade rid_950mhz

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[power]
workload = "test=sustained"
# The SRAM estimates of 1.0 and 0.7 mW at 850 MHz, scaled by 1.176/1.052 and rounded up
macro_mw.fakeram_256x128 = 1.12
macro_mw.fakeram_256x64 = 0.79

[routing]
top_layer = "M7"

# Functional clocks: clk_core at 950 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "rim_off"]
period_ns = 1.052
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

# The grade keeps the 8 columns of rid
[[goal]]
figure = "columns"
value = "bench_columns"
min = 8
max = 8

# Outline of the speed grade, from 54% utilization of its first synthesis: 209.412 x 149.58 um, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 31250
max = 31400
