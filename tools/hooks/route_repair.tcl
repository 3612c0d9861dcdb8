# ============================================================================
# route_repair.tcl
# Layout tool's repair on extracted wires
# ============================================================================

# Each round repairs slew, load, setup and hold on extracted parasitics,
# routes the changes and extracts again, and a round that loses is undone.
# The tool extracts at the rules' nominal capacitance, so the setup margin
# stands in for the 12% more that the slow corner carries.
repair_routed_timing \
    -rounds       $route_repair_rounds \
    -setup_margin $route_repair_setup_margin \
    -hold_margin  $route_repair_hold_margin \
    -design_args  [list -cap_margin $route_cap_margin -slew_margin $route_slew_margin] \
    -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules]
