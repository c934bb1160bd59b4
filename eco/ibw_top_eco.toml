include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top_eco.crossings.toml", "signoff/ibw_top.common.toml"]
# release 3.1 shares the top's name, and with it the locked limits, the
# sign-off folder and the record's row
name = "ibw_top"
design = "build/eco/source/ibw_top.json"

# release 3.1: the REVISION and SCRATCH registers, a metal-only change of the
# routed top of release 3.0 made from the spine's spare cells. The partition
# is that of release 3.0
[vars]
port_views = "build/ibw_port/views"

[files]
synth = "build/eco/ibw_top/synth/ibw_top.v"
def = "build/ibw_top/flow/results/asap7/ibw_top/revision/6_final.def"
gds = "build/ibw_top/flow/results/asap7/ibw_top/revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_top_shift.sdc"]

[[macro]]
name = "ibw_port"
lef = "$port_views/ibw_port.lef"
gds = "build/ibw_port/flow/results/asap7/ibw_port/base/6_final.gds"
lib = { slow = "$port_views/ibw_port_slow.lib", typical = "$port_views/ibw_port_typical.lib", fast = "$port_views/ibw_port_fast.lib" }

[frozen]
start = "build/ibw_top/flow/results/asap7/ibw_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "V6", "M7"]
except = ["_06106_", "_06166_"]
reason = "a metal-only change: every cell of release 3.0 keeps its master, name and place, and the clock trunk, the H-tree and the top's straps on M6, V6 and M7 keep their shapes; only spare cells are joined, by wires on M2 to M5. The D nets of response_data bits 3 and 5 (_06106_, _06166_) are the exception: each runs on M6 and M7 from the NOR2 that drives it straight to its flip-flop, whose D pin moves to the new OR term, so their upper wiring is routed again"

# the targets of release 3.1, in the outline of release 3.0
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "die_area_um2"
max = 188741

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

