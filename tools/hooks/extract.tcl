# ============================================================================
# extract.tcl
# Layout tool's extraction for timing
# ============================================================================

# The rules stay in force for the session, so the repair's estimates follow
# them too, and the result goes to the timer without a coupling list.
set_extraction_rules_file $::extraction_rules
extract_parasitics -for_timing
