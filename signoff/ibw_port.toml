include = ["signoff/ibw_port.limits.toml", "signoff/ibw_port.common.toml"]
# the design as the patched copy names it, with the runs that the bench's
# patches add
design = "build/patched/source/ibw_port.json"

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

# release 3.0, the 1.25 GHz grade: 800 ps at SS in the outline of
# release 2.0 (150.336 x 122.580 um)
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "die_area_um2"
max = 18429
