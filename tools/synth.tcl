# ============================================================================
# synth.tcl
# Synthesis of damietta_eq at the slow corner
# ============================================================================

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_RTL)
set sdc_file  $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit, so the standard cells come first and
# the SRAM views last. The views are the layout platform's where it has them,
# as sign-off reads those.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64 256x16} {
    set lib $platform/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    if {![file exists $lib]} { set lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib }
    read_liberty $lib
}

# Without the technology LEF the estimate falls back on the library's wire
# load model, which more than doubles the netlist.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every register maps to sg13g2_dfrbpq_1, which has a scan twin of the same
# pins for the swap after the floorplan. Scan cells, latches, three-state
# drivers and the clock gates stay out of the mapping. The RTL instantiates
# its clock gates, which are kept as written.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlygate*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and are never joined, dropped as
# constant or stored inverted, so that the sign-off RTL check, equivalence
# and the register-column list all see the names of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The units stay apart in the netlist, built in place with the timing of the
# whole design, so that every cell carries its unit's name. The netlist is
# then written flat with those names.
set_keep_hierarchy -in_place {
    sample_writer training_correlator eq_sequencer tap_file branch_metric
    acs rls_engine traceback axi_regs
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate whose enable is constant would be dropped, and its scan test
# enable with it.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results         > $out_dir/results.rpt
report_cell_usage      > $out_dir/cell_usage.rpt
report_design_area     > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate        > $out_dir/estimate.rpt
report_self_check      > $out_dir/self_check.rpt
