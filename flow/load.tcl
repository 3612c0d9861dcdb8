# ============================================================================
# load.tcl
# Opens the previous stage's database for a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $report_dir

# A tool step that the tool layer keeps, or nothing
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return ""
    }
    set path [file join $::env(FLOW_HOOKS) $name]
    expr {[file exists $path] ? $path : ""}
}

# Setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $flow_dir/$previous_stage.odb

# The flow times the shift paths too, so scan enable stays free. Stages after
# the clock tree set ::clock_tree_built before they source this file, so that
# the SDC propagates the clocks and counts the port budgets from the tree.
set ::scan_ports_free 1
read_sdc $sdc_file
source $platform/setRC.tcl
foreach {layer ohms} $via_resistances {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
