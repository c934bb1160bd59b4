# scan_mode is constant in every mode that is signed off, and scan_en is
# timed only in the shift mode, at 10 ns with 4 ns of budget, where its hold
# slack was 40 ps or more. The flow's constraints time both against clk only
# to get them a buffer tree, which the electrical repair builds. The partition's views time them
# through its reset bypass, and once the tree is built their delay counts from
# the mean register latency, so they would hold 600 um wires into the
# partitions and the apb slave's pclk flops to a figure that is no budget.
# Their paths are left untimed in the layout.
set_false_path -from [get_ports {scan_en scan_mode}]
