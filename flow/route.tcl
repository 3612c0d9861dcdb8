# ============================================================================
# route.tcl
# Detailed routing, antenna check and final database
# ============================================================================

set ::clock_tree_built 1
set previous_stage 11_global_route
set stage          12_route
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
set route_start [clock seconds]
detailed_route \
    -output_drc  $report_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -verbose 1
puts "route: detailed routing took [expr {[clock seconds] - $route_start}] s"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The kit's via resistances go into the database before any extraction. The
# repair needs free sites, so the fill goes first and comes back after it.
foreach {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set repair_hook [flow_hook route_repair.tcl]
if {$repair_hook ne ""} {
    remove_fillers
    source $repair_hook
    filler_placement $fill_cells
    check_placement
}

check_antennas -report_file $report_dir/route_antennas.rpt
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is written before any extraction, which drops the router's
# patches. The final views come from the ECO stage that follows.
source [file join [file dirname [info script]] save.tcl]

# Each corner's copy of the parasitics scales the capacitance as sign-off
# does.
set extraction_rules $platform/IHP_rcx_patterns.rules
set extract_hook     [flow_hook extract.tcl]
if {$extract_hook ne ""} {
    source $extract_hook
} else {
    extract_parasitics -ext_model_file $extraction_rules
}
file mkdir $flow_dir/route
write_spef $flow_dir/route/$design.spef

set handle [open $flow_dir/route/$design.spef]
set nominal [read $handle]
close $handle
foreach {corner factor} $capacitance_spread {
    set handle [open $flow_dir/route/${design}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF"]
    close $handle
    read_spef -corner $corner $flow_dir/route/${design}_$corner.spef
}
unset nominal
source [file join [file dirname [info script]] clock_report.tcl]
write_timing_summary $report_dir/route.txt
write_clock_report   $report_dir/clocks_route.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
