# ============================================================================
# clock_report.tcl
# Insertion delay, skew and fanout of the clock trees
# ============================================================================

# Insertion delays are late clock arrivals at the register and SRAM clock
# pins, derates included, as the timer gives them for the loaded corners.
# The SRAM clock pins lead the registers on purpose, so they are reported
# apart and kept out of the registers' mean and skew.
set port_interfaces {
    sample   clk  {smp_*}
    decision clk  {dec_*}
    control  aclk {s_axi_* irq}
}

proc clock_arrivals {clock {sinks registers}} {
    set arrivals {}
    foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]] {
        set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        if {$macro != ($sinks eq "macros")} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc mean_insertion {clock} {
    set values [dict values [clock_arrivals $clock]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Registers that take an input port or drive an output port of an interface
proc port_register_clock_pins {patterns} {
    set ports [get_ports $patterns]
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set pins {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    dict values $pins
}

# Largest fanout and depth of the buffers, inverters and gates below a port
proc tree_shape {port} {
    set block [ord::get_db_block]
    set nets  [list [[$block findBTerm $port] getNet]]
    set depth 0
    set worst_fanout 0
    set worst_net ""
    set buffers 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                    [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp_* $master]} {
                    set output [$inst findITerm [expr {[string match sg13g2_*lgcp_* $master] ? "GCLK" : ([string match sg13g2_inv_* $master] ? "Y" : "X")}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                        incr buffers
                    }
                }
            }
            if {$loads > $worst_fanout} {
                set worst_fanout $loads
                set worst_net [$net getName]
            }
        }
        set nets $next
        if {[llength $nets]} { incr depth }
    }
    list $depth $worst_fanout $worst_net $buffers
}

# Limits held by the report: IHP's fanout limit on every clock net, the
# balance of the two trees, the spread of port registers about the mean
# (the larger of 2 % of the period and 300 ps), and the lead of each SRAM
# clock pin on the registers' mean. An SRAM pin is never later than the
# registers, so that its read paths keep the time of the plan, and leads
# by no more than the largest hold that its inputs need.
set clock_limits {
    fanout        8
    tree_balance  0.10
    port_spread   0.30
    sram_lead_min 0.0
    sram_lead_max 1.2
}

proc write_clock_report {file_name} {
    global port_interfaces clock_limits
    set report [open $file_name w]
    set faults {}

    puts $report [format "%-8s %7s %6s %9s %9s %9s %9s %7s %8s %-s" \
        clock sinks levels "min ns" "mean ns" "max ns" "skew ns" fanout buffers "widest net"]
    set means {}
    foreach clock {clk aclk} {
        set values [dict values [clock_arrivals $clock]]
        if {![llength $values]} {
            puts $report [format "%-8s %7d" $clock 0]
            lappend faults "$clock reaches no register clock pin"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $mean
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lassign [tree_shape $clock] depth fanout net buffers
        puts $report [format "%-8s %7d %6d %9.3f %9.3f %9.3f %9.3f %7d %8d %-s" \
            $clock [llength $values] $depth $low $mean $high [expr {$high - $low}] $fanout $buffers $net]
        if {$fanout > [dict get $clock_limits fanout]} {
            lappend faults "$clock tree drives $fanout loads from $net"
        }
    }
    set sram_arrivals [clock_arrivals clk macros]
    if {![dict size $sram_arrivals] || ![dict exists $means clk]} {
        lappend faults "no SRAM clock pin has a clk arrival"
    } else {
        set values [dict values $sram_arrivals]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        puts $report [format "%-8s %7d %6s %9.3f %9.3f %9.3f %9.3f" SRAM [llength $values] "" $low $mean $high [expr {$high - $low}]]
        dict for {pin arrival} $sram_arrivals {
            set lead [expr {[dict get $means clk] - $arrival}]
            if {$lead < [dict get $clock_limits sram_lead_min] || $lead > [dict get $clock_limits sram_lead_max]} {
                lappend faults [format "%s leads the clk registers by %.3f ns" $pin $lead]
            }
        }
    }

    if {[dict size $means] == 2} {
        set balance [expr {[dict get $means clk] - [dict get $means aclk]}]
        puts $report [format "\n%-26s %9.3f ns" "clk mean - aclk mean" $balance]
        if {abs($balance) > [dict get $clock_limits tree_balance]} {
            lappend faults [format "clk and aclk trees differ by %.3f ns" $balance]
        }
    }

    puts $report [format "\n%-10s %-6s %9s %9s %9s %9s" interface clock registers "min ns" "max ns" "off mean"]
    foreach {name clock patterns} $port_interfaces {
        set values {}
        foreach pin [port_register_clock_pins $patterns] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} { lappend values $arrival }
        }
        if {![llength $values] || ![dict exists $means $clock]} {
            puts $report [format "%-10s %-6s %9d" $name $clock [llength $values]]
            lappend faults "$name port registers have no $clock arrival"
            continue
        }
        set mean [dict get $means $clock]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set off  [expr {max($high - $mean, $mean - $low)}]
        puts $report [format "%-10s %-6s %9d %9.3f %9.3f %9.3f" $name $clock [llength $values] $low $high $off]
        if {$off > [dict get $clock_limits port_spread]} {
            lappend faults [format "%s port registers lie %.3f ns off the %s mean" $name $off $clock]
        }
    }

    puts $report ""
    foreach fault $faults {
        puts $report "fault: $fault"
    }
    puts $report "[llength $faults] clock faults"
    close $report
    return $faults
}

proc write_timing_summary {file_name} {
    set report [open $file_name w]
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        puts $report [format "%-26s %12.3f ns" "setup wns $corner" [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
        puts $report [format "%-26s %12.3f ns" "setup tns $corner" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
        puts $report [format "%-26s %12.3f ns" "hold wns $corner"  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
        puts $report [format "%-26s %12.3f ns" "hold tns $corner"  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    set block [ord::get_db_block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
    puts $report [format "%-26s %12d" "cells" $cells]
    puts $report [format "%-26s %12.1f um2" "cell area" $cell_area]
    puts $report [format "%-26s %12.4f" "utilization" [expr {$cell_area / ($core_area - $macro_area)}]]
    close $report
}
