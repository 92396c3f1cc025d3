include = ["signoff/bromo_pec-1100.limits.toml", "signoff/bromo_pec_power.toml", "signoff/bromo_pec.common.toml"]
design = "design-1100.json"

# the 1.1 GHz grade, built by make grade into build/1100. a run that times
# another build, such as the 1.0 GHz block's, sets synth and layout with -D.
[vars]
synth = "build/1100/synth/bromo_pec.v"
layout = "build/1100/flow"
start = "build/flow/final.def"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# a drop-in for the 1.0 GHz block: the same ports, pin shapes and order, and
# outline as that block's routed layout of the same commit
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the 1.0 GHz block in the same chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/bromo_pec_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_pec_1100_shift.sdc"]
