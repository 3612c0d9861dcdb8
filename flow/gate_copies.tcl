# ============================================================================
# gate_copies.tcl
# Copies of register clock gates for far-apart groups
# ============================================================================

# Sourced by the clock tree stage before the trees are built. A gate whose
# registers lie in groups far apart, such as the sample writer's write data
# beside both pairs of sample SRAMs, gets a copy for each further group,
# placed at its centre and fed from the same clock, enable and test enable.
# With one gate, the tree below it ran from one group to the other and
# clocked the far registers up to 0.5 ns after the rest.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers as {x y iterm}, split in two at the widest gap between them,
# along either axis, until no gap is as wide as the limit
proc split_registers {registers gap_limit} {
    set cut_axis  -1
    set cut_index 0
    set widest    0.0
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $registers]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
            if {$gap > $widest} {
                set widest    $gap
                set cut_axis  $axis
                set cut_index $index
            }
        }
    }
    if {$widest < $gap_limit} {
        return [list $registers]
    }
    set sorted [lsort -real -index $cut_axis $registers]
    concat [split_registers [lrange $sorted 0 $cut_index-1] $gap_limit] \
           [split_registers [lrange $sorted $cut_index end] $gap_limit]
}

proc group_center {registers} {
    set count [llength $registers]
    list [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 1 }]] / $count}]
}

set copy_report [open $report_dir/gate_copies.txt w]
puts $copy_report [format "%-64s %9s %6s %s" gate registers groups "copies at (um)"]
set copied_gates 0

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_copy_cell} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
    if {![llength $registers]} {
        continue
    }
    set groups [split_registers $registers $gate_copy_gap]
    if {[llength $groups] < 2} {
        continue
    }

    # The gate stays with the group nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {double($gate_x) / $dbu}]
    set gate_y [expr {double($gate_y) / $dbu}]
    set nearest  0
    set shortest 1e12
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [group_center [lindex $groups $index]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $shortest} {
            set nearest  $index
            set shortest $distance
        }
    }

    set places {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            continue
        }
        set group [lindex $groups $index]
        set name  "[$gate getName]_copy[llength $places]"
        set inst  [odb::dbInst_create $block [$gate getMaster] $name]
        set net   [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach register $group {
            set iterm [lindex $register 2]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_center $group] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend places [format "(%.0f %.0f)" $x $y]
    }
    puts $copy_report [format "%-64s %9d %6d %s" [$gate getName] [llength $registers] [llength $groups] [join $places " "]]
    incr copied_gates
}
puts $copy_report "\n$copied_gates gates copied"
close $copy_report

# The copies take legal sites beside their groups.
detailed_placement
check_placement
