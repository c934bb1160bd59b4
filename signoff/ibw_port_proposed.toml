include = ["signoff/ibw_port.limits.toml", "signoff/ibw_port.common.toml"]
design = "designs/ibw_port_proposed.json"

[files]
synth = "build/ibw_port/synth/ibw_port.v"
def = "build/ibw_port/flow/results/asap7/ibw_port/base/6_final.def"
gds = "build/ibw_port/flow/results/asap7/ibw_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibw_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_port_shift.sdc"]

# release 2.0 against release 1.1: the outline from 54% of the 2.0
# netlist (150.336 x 122.580 um), and fewer cells and less power
[[goal]]
figure = "die_area_um2"
max = 18429

[[goal]]
figure = "synth_cells"
max = 23911

[[goal]]
figure = "placed_cells"
max = 29491

[[goal]]
figure = "power_mw"
max = 62.3
