include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.crossings.toml", "signoff/ibw_top.common.toml"]
design = "designs/ibw_top_proposed.json"

[vars]
port_views = "build/ibw_port/views"

[files]
synth = "build/ibw_top/synth/ibw_top.v"
def = "build/ibw_top/flow/results/asap7/ibw_top/base/6_final.def"
gds = "build/ibw_top/flow/results/asap7/ibw_top/base/6_final.gds"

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

# release 2.0 against release 1.1: the outline from the 2.0 partition
# (643.680 x 293.220 um), and fewer cells and less power
[[goal]]
figure = "die_area_um2"
max = 188741

[[goal]]
figure = "synth_cells"
max = 18670

[[goal]]
figure = "placed_cells"
max = 29679

[[goal]]
figure = "power_mw"
max = 503.9
