# ============================================================================
# cts.tcl
# Clock trees, timing and hold repair
# ============================================================================

set previous_stage 9_place
set stage          10_cts
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave clk while the tree is built, and a spine of
# their own clocks them afterwards. The skew bound keeps the tree builder
# from spending skew on data paths, which would move the port registers away
# from the mean arrival.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
    }
}

if {$gate_copies} {
    source [file join [file dirname [info script]] gate_copies.tcl]
}

set cts_tool_options {}
set cts_hook [flow_hook cts_options.tcl]
if {$cts_hook ne ""} {
    source $cts_hook
}
clock_tree_synthesis \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options

source [file join [file dirname [info script]] sram_clock.tcl]

# ----------------------------------------------------------------------------
# aclk against clk
# ----------------------------------------------------------------------------

# The aclk tree is much smaller than the clk tree and comes out earlier.
# Buffers at its root delay it to the mean insertion delay of clk, so that
# paths between the clocks see the two trees alike.
source [file join [file dirname [info script]] clock_report.tcl]
estimate_parasitics -placement

set balance_report [open $report_dir/aclk_balance.txt w]
set round 0
while {$round < 12} {
    set lag [expr {[mean_insertion clk] - [mean_insertion aclk]}]
    puts $balance_report [format "round %2d  clk - aclk %7.3f ns" $round $lag]
    if {$lag < $aclk_balance_limit / 2.0} break
    set root_net [get_nets -of_objects [get_ports aclk]]
    set port_box [[lindex [[[ord::get_db_block] findBTerm aclk] getBPins] 0] getBBox]
    set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 10.0}]]
    set cell [expr {$lag > 0.6 ? "sg13g2_dlygate4sd3_1" : ($lag > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -buffer_cell $cell -net $root_net -location $location \
        -buffer_name aclk_delay_$round -net_name aclk_delayed_$round
    detailed_placement
    estimate_parasitics -placement
    incr round
}
close $balance_report

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the clocks are
# propagated and the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# The SRAM data and address inputs need up to 1.4 ns of hold and lose some
# of their margin on routed wires, so their hold repair aims further. A
# larger uncertainty on the SRAM clock pins does that for this repair alone.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $sram_master_pattern"] -filter "name == A_CLK"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

unset_clock_uncertainty -hold $sram_clock_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
write_clock_report $report_dir/clocks_cts.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
write_timing_summary $report_dir/cts.txt

source [file join [file dirname [info script]] save.tcl]
