include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.crossings.toml", "signoff/ibw_top.common.toml"]
# the design as the patched copy names it, with the runs that the bench's
# patches add
design = "build/patched/source/ibw_top.json"

# the routed top after the ECO stage (flow variant eco); the start's
# extraction gives the base layout
[vars]
port_views = "build/ibw_port/views"
top_layout = "build/ibw_top/flow/results/asap7/ibw_top/eco"

[files]
synth = "build/ibw_top/synth/ibw_top.v"
def = "$top_layout/6_final.def"
gds = "$top_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_top_shift.sdc"]

# the hardened partition, with a timing view for each corner of its own run
[[macro]]
name = "ibw_port"
lef = "$port_views/ibw_port.lef"
gds = "build/ibw_port/flow/results/asap7/ibw_port/base/6_final.gds"
lib = { slow = "$port_views/ibw_port_slow.lib", typical = "$port_views/ibw_port_typical.lib", fast = "$port_views/ibw_port_fast.lib" }

# release 3.0, the 1.25 GHz grade: 800 ps at SS in the outline of
# release 2.0 (643.680 x 293.220 um)
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "die_area_um2"
max = 188741
