# ============================================================================
# settings.tcl
# Layout settings of damietta_eq by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths and run
# ----------------------------------------------------------------------------

set design        damietta_eq
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir      $::env(FLOW_DIR)
set report_dir    $flow_dir/reports
set netlist       $::env(FLOW_NETLIST)
set sdc_file      $::env(FLOW_SDC)
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set layout_name   [expr {[info exists ::env(FLOW_LAYOUT)] ? $::env(FLOW_LAYOUT) : "frozen"}]

# Views of the flow's platform, which sign-off reads too. Its technology LEF
# names the vias and pitches that the layout must use. SRAMs that the
# platform lacks come from the kit.
set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set slow_libs     [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs     [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_sizes    {512x64 256x64 256x16}
set sram_lefs     {}
set sram_gds      {}
foreach size $sram_sizes {
    set name RM_IHPSG13_1P_${size}_c2_bm_bist
    set lef  $platform/lef/$name.lef
    set slow $platform/lib/${name}_slow_1p08V_125C.lib
    set fast $platform/lib/${name}_fast_1p32V_m55C.lib
    if {![file exists $lef]}  { set lef  $kit/sg13g2_sram/lef/$name.lef }
    if {![file exists $slow]} { set slow $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib }
    if {![file exists $fast]} { set fast $kit/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib }
    lappend sram_lefs $lef
    lappend sram_gds  $kit/sg13g2_sram/gds/$name.gds
    lappend slow_libs $slow
    lappend fast_libs $fast
}
set cell_gds      $platform/gds/sg13g2_stdcell.gds
set layer_map     $platform/sg13g2.map

# Resistance of one via cut in ohms, the kit's values. The platform's RC
# script gives a tenth of these, and sign-off times with the kit's.
set via_resistances {
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# Capacitance of the extracted wires at each corner, against the rules'
# nominal values, as sign-off scales it
set capacitance_spread {
    slow  1.12
    fast  0.88
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site              CoreSite
set site_width        0.48
set row_height        3.78
set core_utilization  0.56
set outline_ratio     1.25
set core_margin_x     11.52
set core_margin_y     11.34

# Outline frozen with the RTL at commit c0461e4: 859,118 um2 of cells with
# scan over 1,530,602 um2 of core less macros is 56.1% at the floorplan, and
# the die is 1,748.16 x 1,398.60 um (1.2499). Empty sizes would be derived
# from the netlist again.
set core_width        1725.12
set core_height       1375.92

# Scan twins of the mapped flip-flops, also used for the utilization
set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_1
}

# Routing tracks, pitch x and y per layer
set track_pitches {
    Metal1     0.48  0.42
    Metal2     0.48  0.42
    Metal3     0.48  0.42
    Metal4     0.48  0.42
    Metal5     0.48  0.42
    TopMetal1  2.28  2.28
}
set signal_layers     Metal2-Metal5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_master_pattern  RM_IHPSG13_1P_*

# West column from the south core edge upward, each macro with its
# orientation and the gap above it. Pin edges face the channels. The trial
# layout overflowed global routing at the west ends of channels A and B,
# where the sample bus enters, and along every pin edge, so the gutter and
# the channels take 60 of the 126 um that the column left free. The frozen
# layout still overflowed along channels A and B, so the column now fills the
# core height and the 93 um once left north of u_smem0 widen both channels.
set west_gutter     60.0
set channel_a      108.0
set channel_b      108.0
set channel_c      130.0
set back_to_back     5.0
set west_column [list \
    u_mmem1.u_macro  MX  $channel_c    \
    u_mmem0.u_macro  R0  $back_to_back \
    u_smem3.u_macro  MX  $channel_b    \
    u_smem2.u_macro  R0  $back_to_back \
    u_smem1.u_macro  MX  $channel_a    \
    u_smem0.u_macro  R0  0.0           ]

# East pair around the traceback channel at mid-height
set east_gutter     20.0
set channel_d       55.0
set east_pair [list \
    u_svmem0.u_macro  MX  $channel_d \
    u_svmem1.u_macro  R0  0.0        ]

set halo_pin_edge   10.0
set halo_other       5.0

# Highest placement density in the west gutter north of channel B, in
# percent, so that it stays a routing channel for the sample bus. South of
# channel B the gutter holds no cells at all.
set gutter_density  30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal4
set pin_corner_keepout    20.0

# DEF of a layout whose pins this one keeps, none in the frozen flow
set pin_source [expr {[info exists ::env(FLOW_PIN_SOURCE)] ? $::env(FLOW_PIN_SOURCE) : ""}]

set west_pins   {smp_*}
set east_pins   {dec_*}
set south_pins  {s_axi_* irq clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS
set rail_width       0.44
set m5_width         1.20
set m5_pitch        30.24
set tm1_width        4.00
set tm1_pitch       30.00
set tm1_offset      10.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        16
set scan_aclk_chain    15
set scan_data_pin      SCD
set scan_enable_pin    SCE
set reset_ports        {rst_n aresetn}

# ----------------------------------------------------------------------------
# Register columns
# ----------------------------------------------------------------------------

set column_list    [file join [file dirname [info script]] register_columns.txt]
set column_target  0.98

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.62

# A small gate at the slow corner that drives more than about 400 um of wire
# breaks the Liberty slew limit on extracted wires, so longer wires are cut
# by repeaters.
set max_wire_length 400

# Ports whose nets get a buffer tree of their own, and its cell
set tree_ports     {scan_en test_mode}
set tree_buffer    sg13g2_buf_4
set tree_fanout    8

# Ports under case analysis in the flow, which get their port buffer by hand
set case_ports     {test_mode}

# Tie cells of the SRAM pins, shared up to the fanout limit over a span of
# about four bit slices of the wide macros' pin edges
set tie_master_pattern {^sg13g2_tie(hi|lo)$}
set tie_fanout         8
set tie_span           50.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Liberty limits every clock net to a fanout of 8, the leaves included. The
# tree builder's own slew aim of 84 ps left its leaves at 4.1 sinks on
# average, so the leaves aim at 150 ps and fill up to the fanout limit.
set cts_cluster_size      8
set cts_cluster_diameter 100.0
set cts_leaf_slew         0.15
set cts_max_skew          0.15
set aclk_balance_limit    0.10

# Revision 2 copies a register clock gate for each group of its registers
# that lies 200 um or more from the rest, two leaf spans, so that no branch
# below a gate crosses the die.
set gate_copy_cell sg13g2_slgcp_1
set gate_copy_gap  200.0
set gate_copies    [expr {$layout_name eq "rev2"}]
set hold_margin           0.10

# Hold uncertainty on the SRAM clock pins during hold repair only, the
# constraints' 0.05 ns and 0.10 ns more
set sram_hold_uncertainty 0.15

# SRAM clock spine from the clk pin. The SRAM inputs need up to 1.38 ns of
# hold at the slow corner against about 0.38 ns of clock-to-output, so the
# SRAM pins should lead the registers by up to 1 ns. The far SRAMs lie
# about 1.8 mm of spine from the pin, so the spine uses the strongest
# buffer at 400 um spacing, five stages to channel A, where the weaker one
# at 200 um reached them 0.18 ns after the registers. The first buffer
# stands 10 um from the pin.
set sram_spine_cell       sg13g2_buf_16
set sram_spine_step       400.0
set sram_spine_pin_offset 10.0
set sram_pair_span        140.0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Margins of the design repair on global routes, in percent of each limit
set route_cap_margin   20
set route_slew_margin  20

# Repair on extracted wires, where the layout tool has one
set route_repair_rounds        3
set route_repair_setup_margin  0.35
set route_repair_hold_margin   0.05

# Capacity held back per layer for what global routing does not see, mostly
# pin access. The shares are derived from the routed frozen layout in the
# floorplan document, section 9.
set route_adjustments {
    Metal2  0.30
    Metal3  0.15
    Metal4  0.05
    Metal5  0.05
}

# Revision 2 is routed globally against the layers' full tracks, and its
# detailed routing judges pin access. With the frozen shares its global
# route ended five gcells over, one track each, at the mouths of channels B
# and C, and with half of each share one to three.
if {$layout_name eq "rev2"} {
    set route_adjustments {
        Metal2  0.00
        Metal3  0.00
        Metal4  0.00
        Metal5  0.00
    }
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b of the kit's deck, so the rows are filled with
# plain fill cells only.
set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_margin   10

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------

# The stage times sign-off's extraction, so it repairs to zero setup slack
# and keeps the hold margin of the routed repair.
set eco_setup_margin  0.0
set eco_hold_margin   0.05

# Sizing of the routed clk tree: the window about the mean arrival, the
# registers taken at each end, and the most rounds of a pass and passes
set clock_skew_window 0.06
set clock_skew_ends   60
set clock_skew_rounds 10
set clock_skew_passes 3
