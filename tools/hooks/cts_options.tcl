# ============================================================================
# cts_options.tcl
# Layout tool's own clock tree bounds
# ============================================================================

# The tool's tree builder spends skew on data paths unless a skew bound
# holds it, and takes its leaf slew aim from an option of its own.
set cts_tool_options [list -max_slew $cts_leaf_slew -max_skew $cts_max_skew]

# Unasked, the tree builder kept revision 2's tree to buffers alone
# (CTS-0934), and its clock buffers drew 0.38 mW more than with inverters
# in the list (run 2026-12-25-rev2-attempt2). The other layouts keep the
# tool's choice, so that their routed DEFs stay as released.
if {$layout_name eq "rev2"} {
    lappend cts_tool_options -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
