# ============================================================================
# report_clocks.tcl
# Clock trees of the routed design on extracted wires
# ============================================================================

set ::clock_tree_built 1
set previous_stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "13_eco"}]
source [file join [file dirname [info script]] load.tcl]

# The routed design is timed on its own extraction, an earlier stage on
# estimates with the clocks propagated.
if {$previous_stage eq "13_eco"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/final/${design}_$corner.spef
    }
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_report.tcl]
set clock_faults [write_clock_report $report_dir/clocks_final.txt]
write_timing_summary $report_dir/timing_final.txt
puts "clocks: [llength $clock_faults] faults"
foreach fault $clock_faults {
    puts "  $fault"
}
if {[llength $clock_faults]} {
    exit 1
}
