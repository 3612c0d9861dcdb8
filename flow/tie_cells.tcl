# ============================================================================
# tie_cells.tcl
# Shared tie cells for the tied SRAM pins
# ============================================================================

# The design repair gives every tied SRAM pin a tie cell of its own, which
# put about 1,360 cells into the first rows in front of the pin edges. Here
# the tied pins of each macro are taken in order along its pin edge and
# shared out, up to the fanout limit and a span along the edge, between tie
# cells placed in front of them. Their nets are kept from the design repair,
# which would split them again.
set block      [ord::get_db_block]
set tie_report [open $report_dir/tie_cells.txt w]
set old_ties   {}

foreach sram [$block getInsts] {
    if {![string match $sram_master_pattern [[$sram getMaster] getName]]} {
        continue
    }
    set sram_name [lindex [split [$sram getName] .] 0]
    set box       [$sram getBBox]
    set middle_y  [expr {([$box yMin] + [$box yMax]) / 2}]

    # Tied pins by tie master
    set tied {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set tie [$driver getInst]
            set master [[$tie getMaster] getName]
            if {[regexp $tie_master_pattern $master]} {
                lassign [$iterm getAvgXY] found x y
                dict lappend tied $master [list $x $y $iterm]
                dict set old_ties [$tie getName] $tie
            }
        }
    }

    # Groups along the pin edge
    set cells 0
    set pins  0
    dict for {master loads} $tied {
        set level  [expr {[string match *hi $master] ? "high" : "low"}]
        set cell   [[ord::get_db] findMaster $master]
        foreach mterm [$cell getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                set output [$mterm getName]
            }
        }
        set span   [expr {round($tie_span * [$block getDbUnitsPerMicron])}]
        set groups {}
        set group  {}
        foreach load [lsort -integer -index 0 $loads] {
            set first_x [lindex $group 0 0]
            if {[llength $group] == $tie_fanout || ($group ne {} && [lindex $load 0] - $first_x > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $load
        }
        lappend groups $group

        set index 0
        foreach group $groups {
            # Cell and net take different names, since a Verilog module
            # can't hold an instance and a net of one name.
            set driver [odb::dbInst_create $block $cell ${sram_name}_tie_${level}_${index}]
            set branch [odb::dbNet_create $block ${sram_name}_tied_${level}_${index}]
            set x 0
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $branch
                set x [expr {$x + [lindex $load 0]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [lindex $group 0 1]
            if {$y < $middle_y} {
                set y [expr {[$box yMin] - round(($halo_pin_edge + 4.0) * [$block getDbUnitsPerMicron])}]
            } else {
                set y [expr {[$box yMax] + round($halo_pin_edge * [$block getDbUnitsPerMicron])}]
            }
            [$driver findITerm $output] connect $branch
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            $branch setDoNotTouch 1
            incr index
            incr cells
            incr pins [llength $group]
        }
    }
    puts $tie_report [format "%-10s %4d tied pins %4d tie cells" $sram_name $pins $cells]
}

# Tie cells left without a load
set removed 0
dict for {name tie} $old_ties {
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $tie
        incr removed
    }
}
puts $tie_report "unused tie cells removed: $removed"
close $tie_report
