# ============================================================================
# scan_enable.sdc
# Scan enable switching between shift and capture
# ============================================================================

# Shift mode clocks, budgets and test mode, with scan enable left free to
# switch. It falls after the last shift edge within the scan port budget and
# must reach every scan and clock gate enable before the capture edge.
source [file join [file dirname [info script]] shift.sdc]

unset_case_analysis [get_ports scan_en]
