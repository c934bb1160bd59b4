kind = "block"
kit = "asap7"

# twice the partition estimate of 22,000 cells
cells = 44000

# 1% of the 3% static drop budget, the top level takes 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# assumed macro power for static drop
[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.0

# partition outline at 54% utilization, frozen with the RTL
# (151.200 x 123.120 um)
[[goal]]
figure = "die_area_um2"
max = 18616
