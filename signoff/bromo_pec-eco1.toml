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

# the change is made on the 1.0 GHz block's routed layout of the same
# commit. every released cell keeps its place and the clock tree its cells
# and sinks, and V6 and everything above it stay as built, so that the
# reserved M7 tracks and the M8 and M9 grid stay the chip's
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
# the gates that the change leaves driving nothing are taken out of
# placement, and the signature's clock gate and 32 flip-flops are new
# sinks of the tree. the removed gates are those that the stage lists in
# functional_eco_removed.txt, which make check-eco1-frozen compares with
# this list.
except = [
  "u_out_signature.*",
  "_091070_", "_091071_", "_091072_", "_096299_", "_096301_", "_096319_",
  "_096320_", "_096331_", "_096333_", "_096340_", "_096386_", "_096387_",
  "_099678_", "_099679_",
]
reason = "removed dead gates of the changed registers' old cones, and the new sinks and clock gate of the output signature"

# the change's own targets, from the plan's estimate: 474 cells from the
# derivation, buffers where nets with M7 wire are tapped and where the new
# nets are repaired, and a few hold buffers; at most 170 gates swept; no
# released cell moved; the cones' nets, the tapped branches and the held
# nets over the new cells rerouted
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1150
