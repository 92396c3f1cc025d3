# registers whose next state differs between the released synthesis and the ECO's,
# written by scripts/eco_differing.py (make eco1-differing); do not edit
u_regs.ahb_state_q[1]$_DFFE_PP_
u_regs.hresp_q$_DFFE_PP_
