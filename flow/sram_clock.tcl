# ============================================================================
# sram_clock.tcl
# Clock spine of the SRAM clock pins
# ============================================================================

# Sourced by the clock tree stage once the register tree is built. The SRAM
# clock pins were taken off clk before the tree, and this spine clocks them
# from the clk pin ahead of the registers, so that their inputs need fewer
# hold cells and their read paths gain the same time.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram_spine_cell]

proc box_center {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spine_buffer {input_net x y} {
    global block master dbu spine_cells spine_nets
    set index [llength $spine_cells]
    set inst  [odb::dbInst_create $block $master sram_clock_buf_$index]
    set net   [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend spine_cells [$inst getName]
    lappend spine_nets  [$net getName]
    return $net
}

# Buffers at equal spacing along a straight run, the last at its end
proc spine_run {input_net from to} {
    global sram_spine_step
    lassign $from x0 y0
    lassign $to   x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $sram_spine_step)))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / $count}]
        set net [spine_buffer $net [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# The two SRAMs whose pin edges face one channel share a branch, which ends
# at the mean height of their clock pins.
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend pins [list {*}[box_center [$iterm getBBox]] $iterm]
    }
}
set pins [lsort -real -index 1 $pins]

set branches {}
while {[llength $pins]} {
    set first [lindex $pins 0]
    set pins  [lrange $pins 1 end]
    set pair  [list $first]
    set index 0
    foreach other $pins {
        if {abs([lindex $other 0] - [lindex $first 0]) < 1.0 && [lindex $other 1] - [lindex $first 1] < $sram_pair_span} {
            lappend pair $other
            set pins [lreplace $pins $index $index]
            break
        }
        incr index
    }
    set heights [lmap pin $pair {lindex $pin 1}]
    lappend branches [list [lindex $first 0] [expr {[tcl::mathop::+ {*}$heights] / [llength $pair]}] [lmap pin $pair {lindex $pin 2}]]
}

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------

# The trunk runs north from the clk pin and taps each branch at its height
set clock_term [$block findBTerm clk]
lassign [box_center [[lindex [$clock_term getBPins] 0] getBBox]] trunk_x trunk_y
set spine_cells {}
set spine_nets  {}

# The spine starts at a buffer beside the pin, so that the pin's own net
# stays short. A timing model gives the pin its whole load as one lumped
# capacitance, and a long net there made the model's clock arrive later
# than the flat timing's.
set trunk_y   [expr {$trunk_y + $sram_spine_pin_offset}]
set trunk_net [spine_buffer [$clock_term getNet] $trunk_x $trunk_y]
set trunk_at  [list $trunk_x $trunk_y]

foreach branch [lsort -real -index 1 $branches] {
    lassign $branch x y iterms
    set trunk_net  [spine_run $trunk_net $trunk_at [list $trunk_x $y]]
    set trunk_at   [list $trunk_x $y]
    set branch_net [spine_run $trunk_net $trunk_at [list $x $y]]
    foreach iterm $iterms {
        $iterm connect $branch_net
    }
}
puts "sram clock spine: [llength $spine_cells] buffers, [llength $branches] branches"

detailed_placement
set_dont_touch [concat $spine_cells $spine_nets]
