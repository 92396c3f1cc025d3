include = ["signoff/bromo_pec.limits.toml", "signoff/bromo_pec_power.toml", "signoff/bromo_pec.common.toml"]

[files]
synth = "build/synth/bromo_pec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
