# Cerise-RDOQ sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Twice the base estimate of 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.122

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Transform input, 45% of clk
[[timing.port]]
name = "tu_*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Coder read streams and code-length return, 40% of clk
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.449]
output_ns = [0.0, 0.449]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.449]
output_ns = [0.0, 0.449]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# AHB-Lite, 50% of hclk, bridge across the die
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clock ports
[[timing.port]]
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Throughput: one transform unit per cycle in the sustained workload
[[goal]]
figure = "bench_units_per_kcycle"
min = 1000

# Latency from the input port to the bank write, at most 56 cycles, gap-free and at 84% load
[[goal]]
figure = "bench_workload_latency_cycles"
max = 56

[[goal]]
figure = "bench_latency84_latency_cycles"
max = 56

# Outline frozen at RTL freeze: die 237.168 x 110.160 um, shared by both revisions
[[goal]]
figure = "die_area_um2"
max = 26126.5
