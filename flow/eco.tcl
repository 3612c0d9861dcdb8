# ============================================================================
# eco.tcl
# Clock balance and timing repair on the routed design
# ============================================================================

set ::clock_tree_built 1
set previous_stage 12_route
set stage          13_eco
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] overflow.tcl]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extraction_rules $platform/IHP_rcx_patterns.rules
set extract_hook     [flow_hook extract.tcl]
set block [ord::get_db_block]

# Each corner's copy of the parasitics scales the capacitance as sign-off
# does, so the repair below sees sign-off's wires.
proc extract_corners {spef_base} {
    global capacitance_spread extract_hook extraction_rules
    if {$extract_hook ne ""} {
        source $extract_hook
    } else {
        extract_parasitics -ext_model_file $extraction_rules
    }
    write_spef $spef_base.spef
    set handle [open $spef_base.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner factor} $capacitance_spread {
        set handle [open ${spef_base}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF"]
        close $handle
        read_spef -corner $corner ${spef_base}_$corner.spef
    }
}

# Cell and place of every instance, to find what the edits touch
proc cell_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Nets at cells that were added, resized or moved since the snapshot lose
# their wires and are routed again with the rest untouched.
proc route_changes {snapshot drc_report} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $snapshot [$inst getName]] && [dict get $snapshot [$inst getName]] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    # Gcells that the incremental route leaves over their adjusted capacity
    # are counted. The adjustment holds tracks back, which detailed routing
    # can still take.
    clear_overflow
    global_route -end_incremental
    set overflow_report [open $::report_dir/eco_overflow.txt a]
    puts $overflow_report [format "%-24s %4d nets %4d gcells over capacity" [file rootname [file tail $drc_report]] [dict size $touched] [overflow_gcells]]
    close $overflow_report
    detailed_route \
        -output_drc  $drc_report \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    Metal5 \
        -verbose 1
}

file mkdir $flow_dir/eco
close [open $report_dir/eco_overflow.txt w]
extract_corners $flow_dir/eco/before
write_timing_summary $report_dir/eco_before.txt
write_clock_report   $report_dir/clocks_eco_before.txt

remove_fillers

# ----------------------------------------------------------------------------
# clk tree sizing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_skew.tcl]

set before [cell_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# aclk against clk
# ----------------------------------------------------------------------------

# Routed clk wires run longer than the tree builder's estimate, most of all
# into the macro channels, while the small aclk tree barely changes. The
# routed difference is measured here and taken up by delay cells at the aclk
# pin, which leave the skew inside the aclk tree as it is.
set balance_report [open $report_dir/aclk_balance_eco.txt w]
set round 0
while {$round < 4} {
    set lag [expr {[mean_insertion clk] - [mean_insertion aclk]}]
    puts $balance_report [format "round %d  clk - aclk %7.3f ns" $round $lag]
    if {$lag < $aclk_balance_limit / 2.0} break
    set root_net [get_nets -of_objects [get_ports aclk]]
    set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
    set dbu      [$block getDbUnitsPerMicron]
    set location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 10.0}]]
    set cell [expr {$lag > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -net $root_net -location $location \
        -buffer_name aclk_eco_delay_$round -net_name aclk_eco_delayed_$round
    incr round
}
close $balance_report

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
route_changes $before $report_dir/eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which drops the
# router's patches.
source [file join [file dirname [info script]] save.tcl]
file mkdir $flow_dir/final
write_db  $flow_dir/final/$design.odb
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v

extract_corners $flow_dir/final/$design
write_timing_summary $report_dir/eco.txt
write_clock_report   $report_dir/clocks_eco.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
