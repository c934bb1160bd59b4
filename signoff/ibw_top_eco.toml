include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.common.toml"]
design = "build/eco/source/ibw_top.json"

# release 1.1: the clock gates' test enable on scan_en, an ECO on the routed
# layout of release 1.0 that reads the ECO'd partition
[vars]
port_views = "build/eco/ibw_port/views"

[files]
synth = "build/eco/ibw_top/synth/ibw_top.v"
def = "build/ibw_top/flow/results/asap7/ibw_top/eco/6_final.def"
gds = "build/ibw_top/flow/results/asap7/ibw_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/source/constraints/ibw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/source/constraints/ibw_top_shift.sdc"]

# the ECO'd partition, with a timing view for each corner of its own run
[[macro]]
name = "ibw_port"
lef = "$port_views/ibw_port.lef"
gds = "build/ibw_port/flow/results/asap7/ibw_port/eco/6_final.gds"
lib = { slow = "$port_views/ibw_port_slow.lib", typical = "$port_views/ibw_port_typical.lib", fast = "$port_views/ibw_port_fast.lib" }
report = "build/signoff/eco/ibw_port/report.json"

[frozen]
start = "build/ibw_top/flow/results/asap7/ibw_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: every cell and partition of release 1.0 stays in place, and only the wires of the spine's clock gate test enables and of the scan enable leaves that take them are routed again"

# the ECO's own targets against release 1.0 (setup +34.6 ps, hold +9.2 ps)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the edit unwires 106 nets at each level, and the router may move the wires
# of some neighbours to make way
[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "setup_slack_ns"
min = 0.0296

[[goal]]
figure = "hold_slack_ns"
min = 0.0042
