# ============================================================================
# cts_options.tcl
# Layout tool's own clock tree bounds
# ============================================================================

# The tool's tree builder spends skew on data paths unless a skew bound
# holds it, and takes its leaf slew aim from an option of its own.
set cts_tool_options [list -max_slew $cts_leaf_slew -max_skew $cts_max_skew]
