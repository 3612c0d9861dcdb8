# ============================================================================
# place.tcl
# Placement after stitching, with design repair and reports
# ============================================================================

set previous_stage 8_scan_chains
set stage          9_place
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -incremental -keep_resize_below_overflow 0

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold.rpt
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
puts $report [format "%-26s %12.3f ns"  "setup wns"    [sta::worst_slack -max]]
puts $report [format "%-26s %12.3f ns"  "setup tns"    [sta::total_negative_slack -max]]
puts $report [format "%-26s %12.3f ns"  "hold wns"     [sta::worst_slack -min]]
puts $report [format "%-26s %12d"       "cells"        [tcl::mathop::+ {*}[dict values $counts]]]
puts $report [format "%-26s %12.1f um2" "cell area"    $cell_area]
puts $report [format "%-26s %12.4f"     "utilization"  [expr {$cell_area / ($core_area - $macro_area)}]]
puts $report ""
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-26s %12d %12.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report

source [file join [file dirname [info script]] save.tcl]
