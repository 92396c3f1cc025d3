# the 1.1 GHz grade: the compute clock at 909 ps, with crossings and rst_n
# bounded by that period. the rest is the func mode's shared body.
set ::clk_period 909
set ::crossing_bound 909
source [file join [file dirname [info script]] bromo_pec_func.sdc]
