include = ["signoff/bromo_pec-compact.limits.toml", "signoff/bromo_pec-compact_power.toml", "signoff/bromo_pec.common.toml"]
design = "design.json"

# the compact derivative, built by make compact into build/compact from the
# 1.0 GHz block's netlist and constraints. a run that times another build
# sets layout with -D.
[vars]
layout = "build/compact/flow"
start = "build/flow/final.def"

[files]
synth = "build/synth/bromo_pec.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the same ports on the same edges in the same order as the 1.0 GHz block's
# routed layout of the same commit, in an outline and at pin positions of
# its own
[frozen]
start = "$start"
keep = ["ports", "pin_order"]
reason = "the derivative keeps the 1.0 GHz block's ports and their order along each edge for a denser chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/bromo_pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_pec_shift.sdc"]
