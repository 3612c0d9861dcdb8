# ============================================================================
# layout.tcl
# Functional ECO on a signed-off routed database
# ============================================================================

set ::clock_tree_built 1
set previous_stage 0_start
set stage          1_eco
set flow_scripts   $::env(FLOW_SCRIPTS)
source $flow_scripts/load.tcl
source $flow_scripts/clock_report.tcl
source $flow_scripts/overflow.tcl
source $::env(ECO_CONES)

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
set dbu   [$block getDbUnitsPerMicron]

# Each corner's parasitics with sign-off's capacitance spread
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

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Registers by their source name, without the cell suffix of synthesis. The
# database keeps the brackets of a name escaped, as DEF writes them.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Registers by their source name, without the cell suffix of synthesis
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set at [string first {$} $name]
    if {$at > 0 && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [string range $name 0 [expr {$at - 1}]]] $inst
    }
}

proc register_inst {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the database"
    }
    dict get $registers $name
}

proc inst_center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set max_fanout_limit 8

proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# An input port's net after its port buffer, where it has one
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set eco_nets {}
proc reference_net {reference} {
    global eco_nets
    lassign $reference kind first second
    switch $kind {
        net {
            if {![dict exists $eco_nets $first]} {
                dict set eco_nets $first [odb::dbNet_create [ord::get_db_block] $first]
            }
            return [dict get $eco_nets $first]
        }
        register { return [pin_net [register_inst $first] $second] }
        port     { return [port_net $first] }
        pin      { return [pin_net [[ord::get_db_block] findInst [db_name $first]] $second] }
        default  { error "eco: cone input $reference" }
    }
}

# The scan input that a net reaches through the scan data pins, past the
# buffers, inverters and delay cells on the way
proc scan_successor {net} {
    global scan_data_pin
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $seen $current] >= 0} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco: scan path from [$net getName] reaches [llength $found] scan inputs"
    }
    lindex $found 0
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

file mkdir $flow_dir/eco
close [open $report_dir/eco_overflow.txt w]
extract_corners $flow_dir/eco/before
write_timing_summary $report_dir/eco_before.txt
write_clock_report   $report_dir/clocks_eco_before.txt

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The changed data pins of existing registers leave their old cones, whose
# gates are removed below once nothing reads them.
set old_nets {}
set old_net_names {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    if {![dict exists $registers $name]} continue
    set iterm [[register_inst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    lappend old_net_names [[$iterm getNet] getName]
    $iterm disconnect
}

# New registers are the scan twins of their synthesized cells
set scan_twin [dict create {*}$scan_twins]
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master clock_siblings reset_siblings
    set base [string range $name 0 [expr {[string first {$} $name] - 1}]]
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master]]
    set inst [odb::dbInst_create $block $twin [db_name $name]]
    dict set registers $base $inst
    lappend new_registers [list $inst $clock_siblings $reset_siblings]
}

set new_gates {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend new_gates $inst
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    [[register_inst $name] findITerm $pin] connect [reference_net $reference]
}

# A removed register leaves its chain, and the next scan input takes the
# register's own scan input net. Its data net joins the old cones.
set removed_register_nets {}
set stitched_past {}
set removed_registers {}
foreach name $eco_removed_registers {
    set inst [register_inst $name]
    set q_net [pin_net $inst Q]
    set successors [lmap iterm [$q_net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $scan_data_pin ? $iterm : [continue]}
    }]
    if {[llength $successors] != 1 || [llength [$q_net getBTerms]] > 0} {
        error "eco: $name has no single scan successor on its output net"
    }
    set successor [lindex $successors 0]
    $successor disconnect
    $successor connect [pin_net $inst $scan_data_pin]
    lappend stitched_past [list $name [[$successor getInst] getName]]
    lappend old_nets [pin_net $inst D] $q_net
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend removed_register_nets [$net getName]
            $iterm disconnect
        }
    }
    lappend removed_registers [list [$inst getName] [[$inst getMaster] getName]]
    dict unset registers $name
    odb::dbInst_destroy $inst
}

# Gates left without a load are removed, back through their inputs
set removed {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [signal_loads $net] > 0} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
        if {[string first {$} [$inst getName]] >= 0 || [[$inst getMaster] isBlock]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [signal_loads [$iterm getNet]] > 0} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend pending $input
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells of its own unit that
# it connects to, repeated so that cells joined only to new cells settle
# between them. A register that captures another unit's signal stays with
# the logic of its own unit.
proc unit_of {name} {
    lindex [split $name .] 0
}
set new_cells [concat [lmap entry $new_registers { lindex $entry 0 }] $new_gates]
set new_names [lmap inst $new_cells { $inst getName }]
set places {}
foreach inst $new_cells {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [unit_of [$neighbour getName]] ne [unit_of [$inst getName]]} continue
                if {[dict exists $places [$neighbour getName]]} {
                    set place [dict get $places [$neighbour getName]]
                    if {$place eq ""} continue
                } else {
                    set place [inst_center $neighbour]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    set place [dict get $places [$inst getName]]
    if {$place eq ""} {
        error "eco: no place for [$inst getName]"
    }
    $inst setLocation [expr {int([lindex $place 0] * $dbu)}] [expr {int([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Only the new cells move. Every start cell is locked around the
# legalization and gets its own status back after it.
proc legalize_new_cells {} {
    global start_cells
    set block [ord::get_db_block]
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
        }
    }
}

set planned {}
foreach inst $new_cells {
    dict set planned [$inst getName] [inst_center $inst]
}
legalize_new_cells

# A new input on a net that fans out through a buffer tree takes the
# nearest net of that tree with room, which carries the same signal.
proc tree_nets {net} {
    global new_cells
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {[$out isOutputSignal] && $next ne "NULL" && [llength [$next getBTerms]] == 0 && [lsearch -exact $found $next] < 0} {
                    lappend found $next
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

set rebind_report [open $report_dir/eco_tree_inputs.txt w]
foreach inst $new_gates {
    set here [inst_center $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq "" || [lsearch -exact $new_cells [$driver getInst]] >= 0} continue
        set nets [tree_nets $net]
        if {[llength $nets] < 2} continue
        set best $net
        set best_distance [distance $here [inst_center [$driver getInst]]]
        foreach candidate $nets {
            set source [driver_of $candidate]
            if {$source eq "" || [lsearch -exact $new_cells [$source getInst]] >= 0 || [signal_loads $candidate] >= $max_fanout_limit} continue
            set gap [distance $here [inst_center [$source getInst]]]
            if {$gap < $best_distance} {
                set best $candidate
                set best_distance $gap
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            puts $rebind_report [format "%-44s %-4s %-28s -> %-28s %7.1f um" [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] $best_distance]
        }
    }
}
close $rebind_report

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ----------------------------------------------------------------------------

# A pin joins the nearest net within reach that already serves the same pin
# of a sibling register and has room under the fanout limit.
proc nearest_net {inst pin siblings reach} {
    global max_fanout_limit
    set here [inst_center $inst]
    set best ""
    set best_distance $reach
    foreach sibling $siblings {
        set other [register_inst $sibling]
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [signal_loads $net] >= $max_fanout_limit} continue
        set gap [distance $here [inst_center $other]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    list $best $best_distance
}


# A tie pin with no shared tie net within the span gets a tie cell of the
# same kind beside its register, as the placement stage shares them.
set new_ties {}
proc new_tie {inst pin siblings} {
    global new_ties
    foreach sibling $siblings {
        set driver [driver_of [[[register_inst $sibling] findITerm $pin] getNet]]
        if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set tie [odb::dbInst_create [ord::get_db_block] [[$driver getInst] getMaster] "${::eco_prefix}_tie_[llength $new_ties]"]
        lappend new_ties $tie
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_net"]
        [$tie findITerm [[$driver getMTerm] getName]] connect $net
        return $net
    }
    return ""
}

# The clock leaves are full up to the fanout limit, so registers with no
# leaf in reach get leaf buffers of their own, of the sibling leaf's cell,
# on the nearest branch net above the leaves that has room. Such a leaf
# sits at the same depth as its neighbours.
set new_leaves {}
proc new_clock_leaves {flops siblings} {
    global max_fanout_limit new_leaves
    set block [ord::get_db_block]
    set branches {}
    foreach sibling $siblings {
        set leaf [[[register_inst $sibling] findITerm CLK] getNet]
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]} }] 0]
        if {$input ne ""} {
            dict set branches [[$input getNet] getName] [list [$input getNet] [$driver getInst]]
        }
    }
    set flops [lsort -command {apply {{a b} { expr {[lindex [inst_center $a] 0] < [lindex [inst_center $b] 0] ? -1 : 1} }}} $flops]
    set joins {}
    for {set first 0} {$first < [llength $flops]} {incr first $max_fanout_limit} {
        set group [lrange $flops $first [expr {$first + $max_fanout_limit - 1}]]
        set xs [lmap flop $group { lindex [inst_center $flop] 0 }]
        set ys [lmap flop $group { lindex [inst_center $flop] 1 }]
        set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set best ""
        set best_distance 1e9
        foreach {name entry} $branches {
            lassign $entry net leaf_buffer
            if {[signal_loads $net] >= $max_fanout_limit} continue
            set gap [distance $here [inst_center $leaf_buffer]]
            if {$gap < $best_distance} {
                set best $entry
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "eco: no clock branch with room for [llength $group] registers"
        }
        lassign $best branch model
        set name "${::eco_prefix}_clock_leaf_[llength $new_leaves]"
        set buffer [odb::dbInst_create $block [$model getMaster] $name]
        lappend new_leaves $buffer
        set dbu [$block getDbUnitsPerMicron]
        $buffer setLocation [expr {int([lindex $here 0] * $dbu)}] [expr {int([lindex $here 1] * $dbu)}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $branch
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $leaf
            }
        }
        foreach flop $group {
            [$flop findITerm CLK] connect $leaf
            lappend joins [list $flop $leaf [distance [inst_center $flop] $here]]
        }
    }
    return $joins
}

set clock_reach      40.0
set join_report [open $report_dir/eco_joins.txt w]
set scan_registers [lmap inst [$block getInsts] {
    expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $new_names [$inst getName]] < 0 ? $inst : [continue]}
}]
set leafless {}
foreach entry $new_registers {
    lassign $entry inst clock_siblings reset_siblings
    lassign [nearest_net $inst CLK $clock_siblings $clock_reach] net gap
    if {$net eq ""} {
        dict lappend leafless $clock_siblings $inst
    } else {
        [$inst findITerm CLK] connect $net
        puts $join_report [format "%-44s %-8s %-36s %7.1f um" [$inst getName] CLK [$net getName] $gap]
    }
    lassign [nearest_net $inst RESET_B $reset_siblings $tie_span] net gap
    if {$net eq ""} {
        set net [new_tie $inst RESET_B $reset_siblings]
        set gap 0.0
    }
    if {$net eq ""} {
        lassign [nearest_net $inst RESET_B $reset_siblings 1e9] net gap
    }
    if {$net eq ""} {
        error "eco: no reset net with room for [$inst getName]"
    }
    [$inst findITerm RESET_B] connect $net
    puts $join_report [format "%-44s %-8s %-36s %7.1f um" [$inst getName] RESET_B [$net getName] $gap]
}
dict for {siblings flops} $leafless {
    foreach join [new_clock_leaves $flops $siblings] {
        lassign $join inst net gap
        puts $join_report [format "%-44s %-8s %-36s %7.1f um" [$inst getName] CLK [$net getName] $gap]
    }
}
close $join_report

# Scan enable from the nearest leaf of its tree with room, and the scan
# data in after the nearest scan register of the same clock that has a
# successor in its chain
set stitch_report [open $report_dir/eco_scan.txt w]
set stitched {}
foreach entry $new_registers {
    lassign $entry inst clock_siblings reset_siblings
    set here [inst_center $inst]
    set best ""
    set best_distance 1e9
    foreach other $scan_registers {
        set net [[$other findITerm SCE] getNet]
        if {$net eq "NULL" || [signal_loads $net] >= $max_fanout_limit} continue
        set gap [distance $here [inst_center $other]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable net with room near [$inst getName]"
    }
    [$inst findITerm SCE] connect $best

    set best ""
    set best_distance 1e9
    foreach sibling $clock_siblings {
        set other [register_inst $sibling]
        set q_net [[$other findITerm Q] getNet]
        if {$q_net eq "NULL"} continue
        set successor ""
        foreach iterm [$q_net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $scan_data_pin && [$iterm getInst] ne $inst} {
                set successor $iterm
            }
        }
        if {$successor eq ""} continue
        set gap [distance $here [inst_center $other]]
        if {$gap < $best_distance} {
            set best [list $other $q_net $successor]
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no chain place near [$inst getName]"
    }
    lassign $best previous q_net successor
    [$inst findITerm $scan_data_pin] connect $q_net
    $successor disconnect
    $successor connect [pin_net $inst Q]
    lappend stitched [$successor getInst]
    puts $stitch_report [format "%-44s after %-44s before %s" [$inst getName] [$previous getName] [[$successor getInst] getName]]
}
close $stitch_report

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The tie cells and clock leaves that the joins added are placed among the
# legal new cells.
foreach inst [concat $new_ties $new_leaves] {
    dict set planned [$inst getName] [inst_center $inst]
}
legalize_new_cells

# New loads can take an existing net past the fanout limit. Such a net
# drives a buffer that takes over the new loads, and where the net was full
# already, also its start load nearest to them. A repair of the whole
# design is not used, since on the routed database with estimated wires it
# rebuffers far more than the change.
set fanout_buffers {}
set fanout_report [open $report_dir/eco_fanout.txt w]
set watched {}
foreach inst $new_gates {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set watched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach net [dict values $watched] {
    if {[signal_loads $net] <= $max_fanout_limit || [lsearch -exact $new_cells [[driver_of $net] getInst]] >= 0} continue
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        } else {
            lappend old_loads $iterm
        }
    }
    set xs [lmap iterm $new_loads { lindex [inst_center [$iterm getInst]] 0 }]
    set ys [lmap iterm $new_loads { lindex [inst_center [$iterm getInst]] 1 }]
    set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set moved_loads $new_loads
    if {[llength $old_loads] + 1 > $max_fanout_limit} {
        set old_loads [lsort -real -index 0 [lmap iterm $old_loads { list [distance $here [inst_center [$iterm getInst]]] $iterm }]]
        lappend moved_loads [lindex $old_loads 0 1]
    }
    set name "${eco_prefix}_fanout_[llength $fanout_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    lappend fanout_buffers $buffer
    $buffer setLocation [expr {int([lindex $here 0] * $dbu)}] [expr {int([lindex $here 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts $fanout_report [format "%-36s %-28s %2d loads moved" $name [$net getName] [llength $moved_loads]]
}
close $fanout_report
foreach inst $fanout_buffers {
    dict set planned [$inst getName] [inst_center $inst]
}
legalize_new_cells
global_connect
set legal_report [open $report_dir/eco_legalized.txt w]
foreach inst [concat $new_cells $new_ties $new_leaves $fanout_buffers] {
    puts $legal_report [format "%-48s %-20s %7.1f um" [$inst getName] [[$inst getMaster] getName] [distance [dict get $planned [$inst getName]] [inst_center $inst]]]
}
close $legal_report

# ----------------------------------------------------------------------------
# Incremental routes
# ----------------------------------------------------------------------------

# Nets at cells that are new, resized or moved since the start, and nets
# whose pins changed, lose their wires and are routed again.
proc route_changes {touched_nets drc_report snapshot} {
    set touched {}
    foreach net $touched_nets {
        if {$net ne "NULL" && ![catch {$net getName}]} {
            dict set touched [$net getName] $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $snapshot $name] && [lrange [dict get $snapshot $name] 0 2] eq $now} continue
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
    return [dict size $touched]
}

# Nets whose pins changed: the old nets of the changed pins and the nets
# that the stitching and the joins touched
set changed_nets [concat $old_net_names $removed_register_nets]
foreach inst [concat [lmap entry $new_registers { lindex $entry 0 }] $stitched] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    lappend changed_nets [[[[register_inst $name] findITerm $pin] getNet] getName]
}
set changed_nets [lmap name [lsort -unique $changed_nets] { expr {[set net [$block findNet $name]] eq "NULL" ? [continue] : $net} }]
set rerouted [route_changes $changed_nets $report_dir/eco_drc_change.rpt $start_cells]

# ----------------------------------------------------------------------------
# Repair of what the change broke
# ----------------------------------------------------------------------------

extract_corners $flow_dir/eco/changed
write_timing_summary $report_dir/eco_changed.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_changed_electrical.rpt

set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Only a miss is repaired: hold under the flow's ECO margin or setup under
# zero at either corner. The repair's own padding of ends that pass would
# change paths that the ECO did not touch.
proc worst_slack {kind} {
    set worst 1.0
    foreach corner {slow fast} {
        set worst [expr {min($worst, 1e9 * [sta::worst_slack_scene [sta::find_corner $corner] $kind])}]
    }
    return $worst
}

global_route -start_incremental
set repair_report [open $report_dir/eco_repair.txt w]
puts $repair_report [format "%-24s %7.3f ns" "hold before repair" [worst_slack min]]
puts $repair_report [format "%-24s %7.3f ns" "setup before repair" [worst_slack max]]
if {[worst_slack min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
}
if {[worst_slack max] < 0.0} {
    repair_timing -setup -skip_size_down -skip_gate_cloning
}
close $repair_report
legalize_new_cells
set repair_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend repair_nets [$iterm getNet]
        }
    }
}
if {[llength $repair_nets]} {
    incr rerouted [route_changes $repair_nets $report_dir/eco_drc_repair.rpt $before_repair]
} else {
    global_route -end_incremental
    set overflow_report [open $report_dir/eco_overflow.txt a]
    puts $overflow_report [format "%-24s %4d nets, no incremental route" eco_drc_repair 0]
    close $overflow_report
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input and its length written in the
# stitching stage's table form.
set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set inst [scan_successor $net]] ne ""} {
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    set clock [expr {$chain == $scan_aclk_chain ? "aclk" : "clk"}]
    puts $chain_report [format "%2d %-5s %6d" $chain $clock $length]
}
close $chain_report

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set change_report [open $report_dir/eco_cells.txt w]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *FILLER* $name] || [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        puts $change_report "added    $name $master"
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
        incr resized
        puts $change_report "resized  $name $start_master $master"
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
        puts $change_report "moved    $name"
    }
}
foreach entry [concat $removed_registers $removed] {
    puts $change_report "removed  [join $entry]"
}
foreach entry $stitched_past {
    puts $change_report "unchained [join $entry { before }]"
}
close $change_report
set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "%-16s %6d" "cells added" $added]
puts $summary [format "%-16s %6d" "cells removed" [expr {[llength $removed] + [llength $removed_registers]}]]
puts $summary [format "%-16s %6d" "cells resized" $resized]
puts $summary [format "%-16s %6d" "cells moved" $moved]
puts $summary [format "%-16s %6d" "nets rerouted" $rerouted]
close $summary

source $flow_scripts/save.tcl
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
