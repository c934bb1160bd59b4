include = ["signoff/ibw_port.limits.toml", "signoff/ibw_port.common.toml"]
design = "designs/ibw_port.json"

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
