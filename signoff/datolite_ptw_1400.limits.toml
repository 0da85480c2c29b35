# datolite_ptw sign-off limits, 1.4 GHz speed grade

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

# Power and drop at the slow corner, each macro taken as accessed every
# cycle: 3 mW at 1.2 GHz is 3.5 mW at 1.4 GHz for the same energy a read
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_128x64 = 3.5
macro_mw.fakeregfile_128x64 = 3.5

# Clocks in functional and MBIST modes: clk at 1.4 GHz, the fabric and
# test clocks as in the 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.714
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

# Descriptor and span ports: the neighbour's 40% of the clk period
[[timing.port]]
name = "desc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

[[timing.port]]
name = "span_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# AXI4 read master: the neighbour's 55% of the clk period
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]

# AHB-Lite and fault interrupt, on hclk, as in the 1.2 GHz grade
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

# The outline of the 1.2 GHz grade, a 203.04 um square die
[[goal]]
figure = "die_area_um2"
min = 40800
max = 41300
