# the 1.1 GHz grade in shift mode: crossings and rst_n bounded by the grade's
# compute period, 909 ps. the rest is the shift mode's shared body.
set ::crossing_bound 909
source [file join [file dirname [info script]] bromo_pec_shift.sdc]
