set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reports
set_thread_count $::env(THREADS)

# slow corner, LVT only
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef

# every flip-flop must have a scan twin for the swap after the floorplan.
# DFFHQx4 has a true output and the asynchronous DFFASRHQN has no scan form,
# and the scan cells themselves are left to that swap.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
                             DFFASRHQNx1_ASAP7_75t_L SDF*}]

# sources
set sources {}
set include_dirs {}
set list_file $::env(RTL_FILES)
set list_dir [file dirname $list_file]
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        set dir [string trimright $dir +]
        lappend include_dirs [expr {[file isdirectory $dir] ? $dir : [file join $list_dir $dir]}]
    } elseif {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir $line]
    }
}
close $handle
set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }
read_rtl -top bromo_pec {*}$read_options {*}$sources

# registers as written
# registers keep their names and are neither merged nor dropped when they are
# constant or equal from reset, so that the sign-off comparison with the RTL
# can pair every register, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates are instantiated by hand, and one whose enable is constant
# would otherwise be removed
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/bromo_pec.v
report_results > $out_dir/reports/results.rpt
report_cell_usage > $out_dir/reports/cell_usage.rpt
report_design_area > $out_dir/reports/area.rpt
report_checks -path_count 20 > $out_dir/reports/paths.rpt
report_estimate > $out_dir/reports/estimate.rpt
report_self_check > $out_dir/reports/self_check.rpt
