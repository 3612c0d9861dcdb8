# ============================================================================
# load.tcl
# Opens the previous stage's database for a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $report_dir

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $flow_dir/$previous_stage.odb

# The flow times the shift paths too, so scan enable stays free. Stages after
# the clock tree set ::clock_tree_built before they source this file, so that
# the SDC propagates the clocks and counts the port budgets from the tree.
set ::scan_ports_free 1
read_sdc $sdc_file
source $platform/setRC.tcl
