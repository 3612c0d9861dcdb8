# ============================================================================
# global_route.tcl
# Global routing, antenna diodes and fill before detailed routing
# ============================================================================

set ::clock_tree_built 1
set previous_stage 10_cts
set stage          11_global_route
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] overflow.tcl]

clear_overflow
global_route -allow_congestion -verbose -congestion_report_file $report_dir/global_route_congestion.rpt
set first_overflow [overflow_gcells]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Slew, load, setup and hold are repaired once more on the routes'
# parasitics, with the same extra hold margin at the SRAM inputs as after the
# clock tree. The margins on slew and load cover the step from the routes'
# estimate to extraction.
estimate_parasitics -global_routing
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $sram_master_pattern"] -filter "name == A_CLK"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_overflow
global_route -end_incremental

# Detailed routing starts only from routes with no edge over its capacity.
set repaired_overflow [overflow_gcells]
set overflow_report [open $report_dir/global_route_overflow.txt w]
puts $overflow_report [format "first route      %4d gcells over capacity" $first_overflow]
puts $overflow_report [format "after the repair %4d gcells over capacity" $repaired_overflow]
close $overflow_report
if {$repaired_overflow > 0} {
    error "global routing ends with $repaired_overflow gcells over capacity"
}

unset_clock_uncertainty -hold $sram_clock_pins
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} > $report_dir/global_route_hold.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/global_route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Placed before detailed routing, so that the router sees them and their
# supply pins are joined with the rest.
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

source [file join [file dirname [info script]] clock_report.tcl]
write_timing_summary $report_dir/global_route.txt

source [file join [file dirname [info script]] save.tcl]
