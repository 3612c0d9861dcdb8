# ============================================================================
# columns.tcl
# Register columns and SRAM read capture registers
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

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------

# An SRAM read leaves under 1 ns for the wire to its capture register at the
# slow corner, and the read pins drive at most a few fF. Each capture
# register is placed in front of its own read pin, in the first two rows
# outside the pin-edge halo, alternating so that two registers fit in the
# 11.24 um between pins. The inverters between pin and register are left to
# the placer.
proc capture_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} { return "" }
        set load   [lindex $loads 0]
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $::scan_twins_reverse $master]} {
            return $inst
        }
        if {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm Y] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm X] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set ::scan_twins_reverse {}
foreach twin [dict values $scan_twins] {
    dict set ::scan_twins_reverse $twin 1
}

set pin_halo   [expr {round($halo_pin_edge * $dbu)}]
set site       [expr {round($site_width * $dbu)}]
set row_step   [expr {round($row_height * $dbu)}]
set core_y     [$core yMin]
set capture_report [open $report_dir/capture_registers.txt w]
set capture_found  0
set capture_placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set first [expr {$core_y + (([$box yMin] - $pin_halo - $core_y) / $row_step - 1) * $row_step}]
        set step  [expr {-$row_step}]
    } else {
        set first [expr {$core_y + (([$box yMax] + $pin_halo - $core_y + $row_step - 1) / $row_step) * $row_step}]
        set step  $row_step
    }
    set found  0
    set placed 0
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set pin_box [$iterm getBBox]
            lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
        }
    }
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x iterm
        set flop [capture_register $iterm]
        if {$flop eq ""} continue
        incr found
        set width  [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        set cell_x [expr {$pin_x - $width / 2}]
        set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site) * $site}]
        set done 0
        foreach offset [list [expr {$index % 2}] [expr {1 - $index % 2}] 2 3] {
            set cell_y [expr {$first + $offset * $step}]
            set box_try [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]
            set row_found ""
            if {[dict exists $rows $cell_y]} {
                foreach row [dict get $rows $cell_y] {
                    set row_box [$row getBBox]
                    if {$cell_x >= [$row_box xMin] && $cell_x + $width <= [$row_box xMax]} { set row_found $row }
                }
            }
            if {$row_found eq "" || [overlaps $box_try $blocked] || [overlaps $box_try $taken]} continue
            $flop setOrient [$row_found getOrient]
            $flop setLocation $cell_x $cell_y
            $flop setPlacementStatus FIRM
            lappend taken $box_try
            incr placed
            set done 1
            break
        }
        incr index
    }
    puts $capture_report [format "%-22s %4d capture registers %4d placed" [$inst getName] $found $placed]
    incr capture_found  $found
    incr capture_placed $placed
}
puts $capture_report [format "%-22s %4d capture registers %4d placed" total $capture_found $capture_placed]
close $capture_report
puts "capture registers: $capture_placed of $capture_found placed at their read pins"

source [file join [file dirname [info script]] save.tcl]
