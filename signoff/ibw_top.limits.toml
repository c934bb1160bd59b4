kind = "block"
kit = "asap7"

# twice the spine estimate of 15,000 cells
cells = 30000

# 2% of the 3% static drop budget, each partition takes 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# mac tile and buffer transfer engine abut the south and north edges
[[timing.port]]
name = "seg*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# packet processor and queue manager are across the die
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.445]

# 45% of the 10 ns APB period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# line rate per port, from the workload run
[[goal]]
figure = "bench_port_gbps"
min = 200.0

# verdict or last segment to descriptor, cycles
[[goal]]
figure = "bench_commit_latency_cycles"
max = 12

# outline at the partitions' 54% utilization, frozen with the RTL
# (647.136 x 294.300 um)
[[goal]]
figure = "die_area_um2"
max = 190453
