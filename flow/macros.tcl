# ============================================================================
# macros.tcl
# SRAM placement, halos and row cutting
# ============================================================================

set previous_stage 1_floorplan
set stage          2_macros
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Macros are found by master and name. A pattern that finds none, or more
# than one, stops the stage.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------

set x [snap_up [expr {$core_llx + $west_gutter}] $core_llx $site_width]
set y $core_lly
set placed {}
foreach {pattern orientation gap} $west_column {
    set inst   [find_macro $pattern]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend placed $inst $orientation
    set column_top [expr {$y + $height}]
    set y [snap_up [expr {$column_top + $gap}] $core_lly $row_height]
}
if {$column_top + $halo_other > $core_ury} {
    error "west column needs [format %.2f [expr {$column_top + $halo_other - $core_lly}]] um of core height, [format %.2f [expr {$core_ury - $core_lly}]] um available"
}

# ----------------------------------------------------------------------------
# East pair
# ----------------------------------------------------------------------------

set pair_height $channel_d
foreach {pattern orientation gap} $east_pair {
    set inst [find_macro $pattern]
    set pair_height [expr {$pair_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set y [snap_up [expr {($core_lly + $core_ury - $pair_height) / 2.0}] $core_lly $row_height]
foreach {pattern orientation gap} $east_pair {
    set inst   [find_macro $pattern]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {$core_llx + floor(($core_urx - $east_gutter - $width - $core_llx) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend placed $inst $orientation
    set y [snap_up [expr {$y + $height + $gap}] $core_lly $row_height]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# The kit's SRAMs have every signal pin on the edge at y = 0, which faces
# south in R0 and north in MX. That edge keeps the wider halo. Rows are cut
# with the narrow halo and a hard blockage widens it on the pin edge.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

set pin_extra [expr {round(($halo_pin_edge - $halo_other) * $dbu)}]
set other     [expr {round($halo_other * $dbu)}]
set pin_halo  [expr {round($halo_pin_edge * $dbu)}]
foreach {inst orientation} $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {$orientation eq "R0"} {
        $inst setHalo $other $pin_halo $other $other
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $other}] [expr {[$box yMin] - $pin_halo}] \
            [expr {[$box xMax] + $other}] [$box yMin]]
    } else {
        $inst setHalo $other $other $other $pin_halo
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $other}] [$box yMax] \
            [expr {[$box xMax] + $other}] [expr {[$box yMax] + $pin_halo}]]
    }
}

# ----------------------------------------------------------------------------
# West gutter
# ----------------------------------------------------------------------------

# The west pins end at channel B. South of it the gutter is closed to cells,
# whose nets would only reach the logic through channels B and C.
set column_box  [[find_macro [lindex $west_column 0]] getBBox]
set gutter_east [expr {[$column_box xMin] - $other}]
set pins_south  [[[find_macro u_smem3*] getBBox] yMax]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $gutter_east $pins_south
set gutter [odb::dbBlockage_create $block [$core xMin] $pins_south $gutter_east [$core yMax]]
$gutter setMaxDensity $gutter_density

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/macros.txt w]
foreach {inst orientation} $placed {
    set box [$inst getBBox]
    puts $report [format "%-22s %-4s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

source [file join [file dirname [info script]] save.tcl]
