# the 1.1 GHz grade: the same floorplan, grid, spares and chains as the
# 1.0 GHz block, with the compute clock at 909 ps

# floorplan
# the outline is the 1.0 GHz block's. synthesis at 909 ps gives a larger
# netlist (56,242 cells against 54,346 at 1,000 ps), which starts at 54.3%
# of that outline, so the grade plans 54% where the 1.0 GHz block plans 53%
set target_utilization 0.54

# spares
# in this grade's placement a clock gate stood over the first gain bank
# after global placement, and the flip-flop group of its tile went into the
# nearest row that holds it, 44 um away beyond the bank
set spare_sink_outside_keep_outs 1
