# ============================================================================
# clock_skew.tcl
# Routed clk tree buffer sizing against skew
# ============================================================================

# The tree builder balances clk on estimated wires. Routed clock nets carry
# from 0.7 to over twice their estimated capacitance, the most where they
# cross the crowded channels, so the routed tree comes out wider than
# built. Each round tries every buffer above the latest and the earliest
# registers one size up and one size down, on the extracted wires, and keeps
# the size that most lowers the squared arrival outside a window about the
# mean. Trunks that feed over an eighth of the registers only shift the mean
# and are left as they are. A size that takes the slew at the registers below
# the buffer past the tree builder's leaf slew, or past what it was if that
# was more, is not taken, since smaller leaf drivers would trade skew for
# slew.
set skew_ladders {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc clock_driver {pin} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    get_full_name [get_cells -of_objects $driver]
}

# Squared arrival outside the window, the mean and the arrivals
proc skew_cost {window} {
    set arrivals [clock_arrivals clk]
    set values   [dict values $arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set cost 0.0
    foreach value $values {
        set outside [expr {abs($value - $mean) - $window}]
        if {$outside > 0} {
            set cost [expr {$cost + $outside * $outside}]
        }
    }
    list $cost $mean $arrivals
}

proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

proc resized_master {cell step} {
    global skew_ladders
    set master [get_property $cell ref_name]
    foreach ladder $skew_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0} {
            return [lindex $ladder [expr {$index + $step}]]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Buffers above each register
# ----------------------------------------------------------------------------

set above {}
set below {}
dict for {name arrival} [clock_arrivals clk] {
    set chain {}
    set cell [clock_driver [get_pins $name]]
    while {$cell ne ""} {
        lappend chain $cell
        dict lappend below $cell $name
        set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            set inputs [get_pins -quiet -of_objects [get_cells $cell] -filter "lib_pin_name == CLK"]
        }
        if {[llength $inputs] != 1} {
            break
        }
        set cell [clock_driver $inputs]
    }
    dict set above $name $chain
}
set trunk_limit [expr {[dict size $above] / 8}]

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# A pass sizes on the extraction in rounds, then routes the changed nets and
# extracts again. The new routes of the resized buffers' nets differ from
# the old, which the next pass takes up.
set skew_report [open $report_dir/clock_skew.txt w]
for {set pass 0} {$pass < $clock_skew_passes} {incr pass} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    lassign [skew_cost $clock_skew_window] cost mean arrivals
    set resized 0
    for {set round 0} {$round < $clock_skew_rounds} {incr round} {
        set values [dict values $arrivals]
        puts $skew_report [format "pass %d round %2d  mean %.3f  min %.3f  max %.3f  skew %.3f ns  cost %.5f" \
            $pass $round $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $cost]

        # Buffers above the registers at either end
        set ordered [lsort -real -stride 2 -index 1 $arrivals]
        set ends [concat [lrange $ordered 0 [expr {2 * $clock_skew_ends - 1}]] \
                         [lrange $ordered end-[expr {2 * $clock_skew_ends - 1}] end]]
        set candidates {}
        foreach {name arrival} $ends {
            foreach cell [dict get $above $name] {
                if {[llength [dict get $below $cell]] < $trunk_limit && [resized_master [get_cells $cell] 0] ne ""} {
                    dict set candidates $cell 1
                }
            }
        }

        set kept 0
        foreach cell [dict keys $candidates] {
            set instance   [get_cells $cell]
            set original   [get_property $instance ref_name]
            set registers  [get_pins [dict get $below $cell]]
            set slew_bound [expr {max($cts_leaf_slew, [worst_slew $registers])}]
            set best       ""
            set best_cost  $cost
            foreach step {1 -1} {
                set master [resized_master $instance $step]
                if {$master eq ""} continue
                replace_cell $instance $master
                set trial [lindex [skew_cost $clock_skew_window] 0]
                if {$trial < $best_cost * 0.999 && [worst_slew $registers] <= $slew_bound} {
                    set best      $master
                    set best_cost $trial
                }
                replace_cell $instance $original
            }
            if {$best ne ""} {
                replace_cell $instance $best
                lassign [skew_cost $clock_skew_window] cost mean arrivals
                incr kept
            }
        }
        incr resized $kept
        if {$kept == 0} {
            break
        }
    }
    puts $skew_report "pass $pass  buffers resized $resized"

    detailed_placement
    route_changes $snapshot $report_dir/clock_skew_drc_$pass.rpt
    extract_corners $flow_dir/eco/skew_$pass
    if {$resized == 0} {
        break
    }
}

set values [dict values [clock_arrivals clk]]
puts $skew_report [format "routed  mean %.3f  min %.3f  max %.3f  skew %.3f ns" \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
close $skew_report
