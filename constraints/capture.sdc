# ============================================================================
# capture.sdc
# Scan capture mode timing constraints
# ============================================================================

# Capture runs on the tester's clocks and port budgets of shift mode, and
# test mode still bypasses the reset synchronizers. Only scan enable
# differs: it is low, so every register takes its functional data and the
# clock gates follow their functional enables.
source [file join [file dirname [info script]] shift.sdc]

# Scan enable low for the capture cycles, replacing shift mode's value
set_case_analysis 0 [get_ports scan_en]
