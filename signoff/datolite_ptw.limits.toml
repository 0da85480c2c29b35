# datolite_ptw sign-off limits

kind = "block"
kit = "asap7"

# Synthesized-cell ceiling, twice the planned 80,000 cells
cells = 160000

# Static drop at the workload's power. 2.4% at peak is 3% at 1.25 times
# peak, because static drop is linear in load current.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and drop at the slow corner, each macro taken as accessed every cycle
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Clocks in functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Descriptor and span ports
[[timing.port]]
name = "desc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "span_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# AXI4 read master
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

# AHB-Lite and fault interrupt, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "fault_irq"
modes = ["func", "mbist"]
output_ns = [0.0, 1.0]

# Throughput on translation-cache hits
[[goal]]
figure = "bench_hit_cycles_per_span"
max = 1.01

# Throughput with only guest and host leaf entries missing, 150-cycle memory
[[goal]]
figure = "leaf_miss_walk_cycles"
value = "bench_leaf_miss_cycles_per_span * bench_walkers"
max = 330

# Outline at 62% starting utilization of the frozen RTL, a 203.04 um square die
[[goal]]
figure = "die_area_um2"
min = 40800
max = 41300
