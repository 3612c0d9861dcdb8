# ============================================================================
# floorplan.tcl
# Outline, rows and tracks of damietta_eq
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set stage 1_floorplan

set_thread_count $thread_count
file mkdir $report_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set ::scan_ports_free 1
read_sdc $sdc_file
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cell area counts every flip-flop as its scan twin, since the swap follows.
set block [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set flop_count  0
set cell_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die keeps the outline ratio, so the core width follows from the height
# and both margins.
if {$core_width eq "" || $core_height eq ""} {
    set core_needed [expr {$cell_area / $core_utilization + $macro_area}]
    set margin_term [expr {2.0 * $outline_ratio * $core_margin_y - 2.0 * $core_margin_x}]
    set core_height [expr {(-$margin_term + sqrt($margin_term * $margin_term + 4.0 * $outline_ratio * $core_needed)) / (2.0 * $outline_ratio)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set core_width  [expr {$outline_ratio * ($core_height + 2.0 * $core_margin_y) - 2.0 * $core_margin_x}]
    set core_width  [expr {round($core_width / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2.0 * $core_margin_x}]
set die_height  [expr {$core_height + 2.0 * $core_margin_y}]
set core_box    [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box

foreach {layer x_pitch y_pitch} $track_pitches {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-26s %12d"      "cells"                   $cell_count]
puts $report [format "%-26s %12d"      "flip-flops"              $flop_count]
puts $report [format "%-26s %12.1f um2" "cell area with scan"    $cell_area]
puts $report [format "%-26s %12.1f um2" "macro area"             $macro_area]
puts $report [format "%-26s %12.2f um"  "core width"             $core_width]
puts $report [format "%-26s %12.2f um"  "core height"            $core_height]
puts $report [format "%-26s %12.2f um"  "die width"              $die_width]
puts $report [format "%-26s %12.2f um"  "die height"             $die_height]
puts $report [format "%-26s %12.4f"     "outline ratio"          [expr {$die_width / $die_height}]]
puts $report [format "%-26s %12.4f"     "starting utilization"   [expr {$cell_area / $free_area}]]
close $report

source [file join [file dirname [info script]] save.tcl]
