include = ["signoff/ibw_port.limits.toml", "signoff/ibw_port.common.toml"]
design = "build/eco/source/ibw_port.json"

# release 1.1: the clock gates' test enable on scan_en, an ECO on the routed
# layout of release 1.0
[files]
synth = "build/eco/ibw_port/synth/ibw_port.v"
def = "build/ibw_port/flow/results/asap7/ibw_port/eco/6_final.def"
gds = "build/ibw_port/flow/results/asap7/ibw_port/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/source/constraints/ibw_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/source/constraints/ibw_port_shift.sdc"]

[frozen]
start = "build/ibw_port/flow/results/asap7/ibw_port/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: every cell of release 1.0 stays in place, and only the wires of the clock gates' test enables and of the scan enable leaves that take them are routed again"

# the ECO's own targets against release 1.0 (setup +40.5 ps, hold +6.1 ps)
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
min = 0.0355

[[goal]]
figure = "hold_slack_ns"
min = 0.0011
