# ============================================================================
# place.tcl
# Placement after stitching, with repair and reports
# ============================================================================

set previous_stage 8_scan_chains
set stage          9_place
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density -incremental -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Control port trees
# ----------------------------------------------------------------------------

# The design repair strings a port's loads into a chain of buffers, and
# leaves a port under case analysis (test_mode) unbuffered, so both control
# ports get a tree of their own first.
source [file join [file dirname [info script]] buffer_trees.tcl]
set tree_report [open $report_dir/buffer_trees.txt w]
foreach port $tree_ports {
    lassign [build_buffer_tree $port $tree_buffer $tree_fanout] loads levels buffers
    puts $tree_report [format "%-12s %6d loads %2d levels %5d buffers" $port $loads $levels $buffers]
}
close $tree_report

# Every port that switches gets a buffer of its own beside its pin. The port
# buffering takes a port under case analysis for a constant, so that one
# gets its buffer by hand.
buffer_ports -inputs -outputs
foreach port $case_ports {
    insert_buffer -buffer_cell $tree_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

source [file join [file dirname [info script]] tie_cells.tcl]

# ----------------------------------------------------------------------------
# Design and setup repair
# ----------------------------------------------------------------------------

# Setup repair starts from a legal placement. New cells that it leaves
# overlapping are moved by the legalizer alone, and a cell on a critical
# path that moves 200 um costs more than the repair gained.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Cells by unit, named by the first level of the instance name. Cells that
# the layout added carry no unit and are counted apart.
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set counts {}
set areas  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} {
        set unit [expr {[regexp {^_\d+_$|[$]} $unit] ? "(top)" : "(layout)"}]
    }
    dict incr counts $unit
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]

set report [open $report_dir/place.txt w]
foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    puts $report [format "%-26s %12.3f ns" "setup wns $corner" [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "%-26s %12.3f ns" "setup tns $corner" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "%-26s %12.3f ns" "hold wns $corner"  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
puts $report [format "%-26s %12d"       "cells"        [tcl::mathop::+ {*}[dict values $counts]]]
puts $report [format "%-26s %12.1f um2" "cell area"    $cell_area]
puts $report [format "%-26s %12.4f"     "utilization"  [expr {$cell_area / ($core_area - $macro_area)}]]
puts $report ""
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-26s %12d %12.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report

# The buffer trees are made by odb calls, which leave their supply pins open
global_connect

source [file join [file dirname [info script]] save.tcl]
