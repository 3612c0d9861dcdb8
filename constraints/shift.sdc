# ============================================================================
# shift.sdc
# Scan shift mode timing constraints
# ============================================================================

set clk_period  40.0
set aclk_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 25 MHz with aligned edges.
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.50 [get_clocks aclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# Crossings between the clocks
set_clock_uncertainty -setup 0.50 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup 0.50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  0.15 -from [get_clocks aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan enable and test mode high for the whole test, which
# selects the scan data inputs and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010 [all_outputs]
set_max_fanout   8     [current_design]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

set clk_budget [expr {0.25 * $clk_period}]

set clk_inputs [concat \
    [get_ports -filter "direction == input" smp_*] \
    [get_ports -filter "direction == input" dec_*] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] \
    [get_ports {rst_n scan_en test_mode}]]
set clk_outputs [concat \
    [get_ports -filter "direction == output" smp_*] \
    [get_ports -filter "direction == output" dec_*] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]

set_input_delay  {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay  {*}$clk_outside -min 0.00        $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.00        $clk_outputs

# ----------------------------------------------------------------------------
# Ports on aclk
# ----------------------------------------------------------------------------

set aclk_budget [expr {0.25 * $aclk_period}]

# Chain 15 is the aclk chain.
set aclk_inputs  [concat [get_ports -filter "direction == input"  s_axi_*] [get_ports {aresetn scan_in[15]}]]
set aclk_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {irq scan_out[15]}]]

set_input_delay  {*}$aclk_outside -max $aclk_budget $aclk_inputs
set_input_delay  {*}$aclk_outside -min 0.00         $aclk_inputs
set_output_delay {*}$aclk_outside -max $aclk_budget $aclk_outputs
set_output_delay {*}$aclk_outside -min 0.00         $aclk_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset pin reaches every register of its domain through
# the synchronizer bypass. The tester holds it inactive while shifting, so its
# paths are bounded to one shift period instead of a cycle check, and hold is
# not checked.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]
