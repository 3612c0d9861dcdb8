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

# TopMetal1 carries the block's supply pins. TopMetal2 stays with the chip.
# The rails join TopMetal1 by stacked vias. Horizontal Metal5 straps in the
# core left rows between them without a via to TopMetal1 (PDN-0179), so
# Metal5 straps stand only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run north and south on Metal4, VDD! in the band
# beside the pin edge and VDDARRAY! over the array. The Metal5 pitch here is
# finer than the core's so that straps of both nets cross both bands.
define_pdn_grid -name sram -macro -cells $sram_master_pattern -voltage_domains CORE -halo 1.0
add_pdn_stripe  -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch -offset $m5_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

source [file join [file dirname [info script]] save.tcl]
