include = ["signoff/bromo_pec.limits.toml", "signoff/bromo_pec_power.toml", "signoff/bromo_pec.common.toml"]
name = "bromo_pec-eco1"

# the 1.0 GHz block with the output signature. its design file names the
# patched copies of the RTL and the bench that make eco1-src writes
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth/bromo_pec.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bromo_pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_pec_shift.sdc"]
