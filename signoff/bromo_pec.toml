include = ["signoff/bromo_pec.limits.toml", "signoff/bromo_pec_power.toml", "signoff/bromo_pec.common.toml"]
design = "design.json"

[files]
synth = "build/synth/bromo_pec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bromo_pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_pec_shift.sdc"]
