# ============================================================================
# columns.tcl
# Bit-ordered register columns from the name list
# ============================================================================

set previous_stage 5_pdn
set stage          6_columns
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The logic area starts east of the west column and its halo.
set logic_llx [$core xMin]
foreach {pattern orientation gap} $west_column {
    set inst [$block findInst $pattern]
    set logic_llx [expr {max($logic_llx, [[$inst getBBox] xMax] + round($halo_other * $dbu))}]
}
set logic_width  [expr {[$core xMax] - $logic_llx}]
set core_height  [expr {[$core yMax] - [$core yMin]}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows by their lower edge, and the boxes that no column may cover
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Registers by pattern
# ----------------------------------------------------------------------------

# A register's name is its bus and the last index, behind which the
# synthesis appends the kind of flip-flop. The database escapes brackets.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]] || [[$inst getMaster] getName] in [dict values $scan_twins]} {
        lappend flops $inst
    }
}

set sites [open $report_dir/register_columns.tsv w]
puts $sites "# instance\tpattern\tx_um\ty_um\torient"
set summary {}
set list_file [open $column_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line pattern share_x share_y rows_per_column pitch

    set buses {}
    foreach inst $flops {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {![regexp {^(.*?)\\?\[(\d+)\\?\]([$].*)?$} $name -> bus index]} {
            set bus $name
            set index 0
        }
        dict lappend buses $bus [list $index $inst]
    }
    if {![dict size $buses]} {
        error "register column pattern $pattern matches no register"
    }

    # Words follow each other up a column and start a new column where the
    # next word would not fit whole.
    set x [expr {$logic_llx + round($share_x * $logic_width)}]
    set y_base [expr {[$core yMin] + round($share_y * $core_height)}]
    set site [expr {round($site_width * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    set matched  0
    set placed   0
    set position 0
    foreach bus [lsort -dictionary [dict keys $buses]] {
        set bits [lsort -integer -index 0 [dict get $buses $bus]]
        set used [expr {$position % $rows_per_column}]
        if {$used && [llength $bits] <= $rows_per_column && $used + [llength $bits] > $rows_per_column} {
            set position [expr {$position + $rows_per_column - $used}]
        }
        foreach bit $bits {
            incr matched
            lassign $bit index inst
            set column    [expr {$position / $rows_per_column}]
            set row_index [expr {$position % $rows_per_column}]
            incr position
            set cell_x [expr {$x + round($column * $pitch * $dbu)}]
            set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site) * $site}]
            set cell_y [expr {[$core yMin] + (($y_base - [$core yMin]) / $row_step + $row_index) * $row_step}]
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set box [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]

            set row_found ""
            if {[dict exists $rows $cell_y]} {
                foreach row [dict get $rows $cell_y] {
                    set row_box [$row getBBox]
                    if {$cell_x >= [$row_box xMin] && $cell_x + $width <= [$row_box xMax]} { set row_found $row }
                }
            }
            if {$row_found eq "" || [overlaps $box $blocked] || [overlaps $box $taken]} continue

            $inst setOrient [$row_found getOrient]
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            lappend taken $box
            incr placed
            puts $sites [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $pattern \
                [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] [$row_found getOrient]]
        }
    }
    lappend summary $pattern $matched $placed
}
close $list_file
close $sites

set report [open $report_dir/register_columns.txt w]
set total_matched 0
set total_placed  0
foreach {pattern matched placed} $summary {
    puts $report [format "%-32s %6d matched %6d placed" $pattern $matched $placed]
    incr total_matched $matched
    incr total_placed  $placed
}
puts $report [format "%-32s %6d matched %6d placed" total $total_matched $total_placed]
close $report
puts "register columns: $total_placed of $total_matched bits placed"
if {$total_placed < $column_target * $total_matched} {
    error "register columns: only $total_placed of $total_matched bits found a site"
}

source [file join [file dirname [info script]] save.tcl]
