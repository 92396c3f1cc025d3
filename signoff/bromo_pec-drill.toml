include = ["signoff/bromo_pec.limits.toml", "signoff/bromo_pec_power.toml", "signoff/bromo_pec.common.toml"]
name = "bromo_pec-$variant"
design = "design.json"

# the drill's block, fixed in metal from the routed layout of a build with a
# seeded bug (make drill). equiv and rtl compare the fix with a synthesis of
# the released RTL of the same commit. the run that shows the bench failing
# on the buggy netlists sets variant, synth and layout with -D.
[vars]
variant = "drill"
synth = "build/drill/released/synth/bromo_pec.v"
layout = "build/drill/fixed"
start = "build/drill/buggy/flow/final.def"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# a fix leaves V6 and everything above it as built, so the reserved M7
# tracks and the M8 and M9 grid stay the chip's
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/bromo_pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bromo_pec_shift.sdc"]
