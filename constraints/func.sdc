# ============================================================================
# func.sdc
# Functional mode timing constraints
# ============================================================================

set clk_period  8.51
set aclk_period 17.02

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

# aclk is divided outside the block and reaches it only at its own pin, so it
# is a second clock on its port. Both start at time zero, which aligns every
# rising edge of aclk with every second rising edge of clk and keeps the
# crossings timed as synchronous paths.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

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

# Test mode is off in functional mode. It is static in every mode, so its
# paths through the reset bypass are never timed.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional mode. The layout flow sets scan_ports_free
# to time the shift paths as well, so that they get hold repair.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# Sample input
# ----------------------------------------------------------------------------

set sample_inputs  [get_ports -filter "direction == input"  smp_*]
set sample_outputs [get_ports -filter "direction == output" smp_*]

set_input_delay  {*}$clk_outside -max 3.80 $sample_inputs
set_input_delay  {*}$clk_outside -min 0.00 $sample_inputs
set_output_delay {*}$clk_outside -max 3.80 $sample_outputs
set_output_delay {*}$clk_outside -min 0.00 $sample_outputs

# ----------------------------------------------------------------------------
# Decision output
# ----------------------------------------------------------------------------

set decision_inputs  [get_ports -filter "direction == input"  dec_*]
set decision_outputs [get_ports -filter "direction == output" dec_*]

set_input_delay  {*}$clk_outside -max 3.40 $decision_inputs
set_input_delay  {*}$clk_outside -min 0.00 $decision_inputs
set_output_delay {*}$clk_outside -max 3.40 $decision_outputs
set_output_delay {*}$clk_outside -min 0.00 $decision_outputs

# ----------------------------------------------------------------------------
# Control port
# ----------------------------------------------------------------------------

set control_inputs  [get_ports -filter "direction == input"  s_axi_*]
set control_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]

set_input_delay  {*}$aclk_outside -max 8.50 $control_inputs
set_input_delay  {*}$aclk_outside -min 0.00 $control_inputs
set_output_delay {*}$aclk_outside -max 8.50 $control_outputs
set_output_delay {*}$aclk_outside -min 0.00 $control_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$clk_outside  -max [expr {0.25 * $clk_period}]  [get_ports rst_n]
set_input_delay {*}$clk_outside  -min 0.00                         [get_ports rst_n]
set_input_delay {*}$aclk_outside -max [expr {0.25 * $aclk_period}] [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0.00                         [get_ports aresetn]

# Each reset pin is asynchronous to the block and enters a three-stage
# synchronizer of its own clock. Its paths are bounded to one period of that
# clock instead of a cycle check, and hold is not checked, since the
# synchronizer takes either edge.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain 15 is the aclk chain, the other fifteen run on clk.
set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_aclk_inputs  [get_ports {scan_in[15]}]
set scan_aclk_outputs [get_ports {scan_out[15]}]
set scan_controls     [get_ports {scan_en test_mode}]

set_input_delay  {*}$clk_outside  -max [expr {0.25 * $clk_period}]  [concat $scan_clk_inputs $scan_controls]
set_input_delay  {*}$clk_outside  -min 0.00                         [concat $scan_clk_inputs $scan_controls]
set_output_delay {*}$clk_outside  -max [expr {0.25 * $clk_period}]  $scan_clk_outputs
set_output_delay {*}$clk_outside  -min 0.00                         $scan_clk_outputs
set_input_delay  {*}$aclk_outside -max [expr {0.25 * $aclk_period}] $scan_aclk_inputs
set_input_delay  {*}$aclk_outside -min 0.00                         $scan_aclk_inputs
set_output_delay {*}$aclk_outside -max [expr {0.25 * $aclk_period}] $scan_aclk_outputs
set_output_delay {*}$aclk_outside -min 0.00                         $scan_aclk_outputs
