# the compact derivative: the 1.0 GHz block's netlist, constraints, grid,
# SRAMs and pin order in a smaller outline for a denser data chip

# floorplan
# 193.536 um is 112 steps of 1.728 um (whole reserved-track periods that also
# hold whole sites), and 129.870 um is 481 rows. the released netlist starts
# at 65.1% of this core.
set frozen_outline {193.536 129.870}
set target_utilization 0.65
set pin_file_name bromo_pec-compact.pins

# placement
# the cells with their padding fill 69% of the free core, against 52% in the
# 1.0 GHz block, and the density keeps the same share of room above that for
# the cells that repair and the clock tree add
set place_density 0.78
set placed_utilization_ceiling 0.70

# spares
# gate groups stand in a column down the middle of each SRAM channel, every
# 17 um, and in three staggered rows across the strip above the SRAMs, 28 um
# apart in a row. three more cover the corners that neither reaches, above
# the coarse row store and above the edge-error memory. flip-flop groups
# join every second point of each column and of the top and bottom rows.
set spare_layout channels
set spare_channel_ys {9 26 43 60 77}
set spare_flop_channel_ys {9 43 77}
set spare_strip_rows {127 109 91}
set spare_strip_pitch 28
set spare_strip_start 3
set spare_flop_strip {0 0 2 1}
set spare_extra_points {{8 74 1} {189.5 52 0} {189.5 70 0}}
set spare_flop_sink_reach 5.0
set spare_loop_points {{174.8 17.5} {174.8 34.5} {174.8 51.5} {184 68}}
set spare_sink_outside_keep_outs 1
# regions, in the derivative's coordinates, cut as the 1.0 GHz block's are.
# the loop region is the channel between the last gain bank and the
# edge-error memory, up to a little above 95% of the requantizer's
# flip-flops (63 um), and the register region the box of the hclk
# flip-flops (x 78 to 89, y 92 to 129 um) widened by a few microns
set spare_regions {
    requant_loop {164.4 0 185.2 66}
    stream_out   {185.2 0 193.536 66}
    registers    {72 88 96 129.87}
    stream_in    {0 0 48 89}
    coarse_west  {0 89 48 129.87}
    fine         {48 0 98 129.87}
    scale        {98 0 164.4 129.87}
    coarse_east  {164.4 66 193.536 129.87}
}
