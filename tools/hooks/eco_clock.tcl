# ============================================================================
# eco_clock.tcl
# Layout tool's clock tree repair on routed wires
# ============================================================================

# Each round evens out the routed clk tree against the tree builder's skew
# bound, routes the clock nets it changed and extracts again. A round that
# no clock wins is undone and ends the repair.
repair_clock_tree \
    -max_skew     $cts_max_skew \
    -rounds       $eco_clock_rounds \
    -route_args   [list -bottom_routing_layer Metal1 -top_routing_layer Metal5] \
    -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules]
