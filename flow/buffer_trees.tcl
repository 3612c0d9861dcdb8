# ============================================================================
# buffer_trees.tcl
# Buffer trees for high-fanout control ports
# ============================================================================

# Loads are split in two along their wider spread until each group holds at
# most the fanout, a buffer is placed at the centre of each group, and the
# buffers' inputs become the loads of the next level up.
proc split_loads {loads fanout} {
    set count [llength $loads]
    if {$count <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]

    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first  [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
           [split_loads [lrange $sorted $first end] $fanout]
}

proc build_buffer_tree {port master fanout} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set cell  [[ord::get_db] findMaster $master]

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $x $y $iterm]
        }
    }
    set total [llength $loads]

    set level   0
    set buffers 0
    while {[llength $loads] > $fanout} {
        set next {}
        set index 0
        foreach group [split_loads $loads $fanout] {
            # Buffer and net take different names, since a Verilog module
            # can't hold an instance and a net of one name.
            set driver [odb::dbInst_create $block $cell "${port}_buffer_${level}_${index}"]
            set branch [odb::dbNet_create $block "${port}_tree_${level}_${index}"]
            set x 0
            set y 0
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $branch
                set x [expr {$x + [lindex $load 0]}]
                set y [expr {$y + [lindex $load 1]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$driver findITerm X] connect $branch
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend next [list $x $y [$driver findITerm A]]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        [lindex $load 2] connect $net
    }
    list $total $level $buffers
}
