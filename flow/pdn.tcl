# ============================================================================
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

set previous_stage 4_scan
set stage          5_pdn
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$}       -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 carries the block's supply pins and TopMetal2 stays with the
# chip. The rails join TopMetal1 by stacked vias at every crossing.
#
# A rail stack as wide as the TopMetal1 strap takes about ten vertical
# tracks on Metal2 and Metal4 at every strap, a third of their capacity at a
# strap every 15 um. Two cuts a layer carry the rail current many times over.
set rail_via_columns 2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------

# The SRAM supply pins run north and south on Metal4, VDD! in the 38.8 um
# band beside the pin edge and VDDARRAY! over the array. Metal5 straps of
# both nets cross both bands and join TopMetal1. They stay over the macros,
# because over the logic and the channels they served no pin and took a
# tenth of the horizontal tracks that the capture buses leave channel A on.
set m5_offset [expr {$m5_pitch / 4.0 - $m5_width / 2.0}]

define_pdn_grid -name sram -macro -cells $sram_master_pattern -voltage_domains CORE -halo 1.0
add_pdn_stripe  -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

source [file join [file dirname [info script]] save.tcl]
