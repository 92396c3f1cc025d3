# the drill's fix: the compute reset's hold counter gets back its bit 3.
# against the buggy netlist, the released synthesis has one new register
# (u_regs.compute_hold_count_q[3]) and four with another next state (bits 0
# to 2 and u_regs.compute_hold_q). with h for the buggy hold condition (the
# reset or a count other than 0) they are
#   count_3        <= reset | count_3 & h
#   count[2:0]     <= the buggy next count | count_3 & ~h, so 0 wraps to 7
#   compute_hold_q <= h | count_3
# in the buggy layout _043640_ is h, _043639_ is ~h and net1874 the local
# copy of the inverted reset. the flop is read at QN, the inverted count_3.
net drill_count_3_n
net drill_count_3_next
net drill_hold_next
net drill_wrap
net drill_count_0_next
net drill_count_1_next
net drill_count_2_next

flop count_3 -register {u_regs.compute_hold_count_q[3]} -clock clk {D drill_count_3_next QN drill_count_3_n}
gate count_3_logic OAI21 {A1 drill_count_3_n A2 _043639_ B net1874 Y drill_count_3_next}
gate hold_logic NAND2 {A _043639_ B drill_count_3_n Y drill_hold_next}
gate wrap_logic NOR2 {A _043640_ B drill_count_3_n Y drill_wrap}
gate count_0_logic OR2 {A _043641_ B drill_wrap Y drill_count_0_next}
gate count_1_logic OR2 {A _043643_ B drill_wrap Y drill_count_1_next}
gate count_2_logic OR2 {A _043644_ B drill_wrap Y drill_count_2_next}

reconnect {u_regs.compute_hold_count_q[0]$_DFFE_PP_} D drill_count_0_next
reconnect {u_regs.compute_hold_count_q[1]$_DFFE_PP_} D drill_count_1_next
reconnect {u_regs.compute_hold_count_q[2]$_DFFE_PP_} D drill_count_2_next
reconnect {u_regs.compute_hold_q$_DFF_P_} D drill_hold_next

# spares used, as written by the metal-only change stage
used_spare count_3_logic spare_r00_oai21 OAI21x1_ASAP7_75t_L 9.32
used_spare hold_logic spare_r00_nand2 NAND2x1_ASAP7_75t_L 5.47
used_spare wrap_logic spare_r00_nor2 NOR2x1_ASAP7_75t_L 7.38
used_spare count_3 spare_f22_flop1 SDFHx1_ASAP7_75t_L 5.56
used_spare count_0_logic.nor2 spare_g72_nor2 NOR2x1_ASAP7_75t_L 5.13
used_spare count_1_logic.nor2 spare_g71_nor2 NOR2x1_ASAP7_75t_L 13.68
used_spare count_2_logic.nor2 spare_g73_nor2 NOR2x1_ASAP7_75t_L 21.16
used_spare count_0_logic.inv spare_g72_inv INVx2_ASAP7_75t_L 5.65
used_spare count_1_logic.inv spare_g71_inv INVx2_ASAP7_75t_L 8.97
used_spare count_2_logic.inv spare_g73_inv INVx2_ASAP7_75t_L 12.38
