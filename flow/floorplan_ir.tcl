source [file join [file dirname [info script]] setup.tcl]
stage_hook floorplan_ir
load_stage 1_floorplan
set block [ord::get_db_block]

# the platform leaves the two top layers without resistance
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

source [file join [file dirname [info script]] bump_sources.tcl]

# loads
# each SRAM draws its planned power. the logic is spread by a trial global
# placement that is not kept, and each cell draws its own power at an input
# activity of one transition in ten cycles.
set_dont_use $slvt_cells
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding
detailed_placement
estimate_parasitics -placement
set_power_activity -input -activity 0.1
with_output_to_variable power_table { report_power }
puts $power_table
set sram_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
        set sram_total [expr {$sram_total + [dict get $sram_power $master]}]
    }
}
puts [format "ir: SRAMs %.1f mW in place of their views' figures" [expr {$sram_total * 1e3}]]

set report [open $::env(REPORT) w]
puts $report $power_table
set failed 0
foreach net_name {VDD VSS} {
    with_output_to_variable analysis {
        analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.vsrc \
            -voltage_file $build_dir/reports/floorplan_ir_$net_name.csv
    }
    puts $report $analysis
    if {![regexp {Worstcase IR drop:\s*([-0-9.e]+)} $analysis -> drop]} {
        puts $analysis
        error "ir: no drop reported for $net_name"
    }
    set share [expr {abs($drop) / $supply_volts}]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V" $net_name [expr {abs($drop) * 1e3}] [expr {100 * $share}] $supply_volts]
    puts $report [format "%s worst drop %.2f mV, %.2f%%" $net_name [expr {abs($drop) * 1e3}] [expr {100 * $share}]]
    if {$share > $ir_drop_limit} {
        set failed 1
    }
}
close $report
if {$failed} {
    error "ir: drop over [expr {100 * $ir_drop_limit}]% of the supply"
}
