# ============================================================================
# congestion.tcl
# Global-route overflow estimate of the placed design
# ============================================================================

set previous_stage 9_place
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
