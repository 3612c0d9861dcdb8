# ============================================================================
# views.tcl
# Abstract, netlist and timing views of the signed-off layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set def_file $::env(VIEW_DEF)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Signed-off layout
# ----------------------------------------------------------------------------

# Every view is taken from the routed DEF that sign-off judged, so that it
# describes the same layout as the GDS, the LVS and the extraction.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# Metal1 to TopMetal1 are blocked over the whole die, so that the chip meets
# the block only at its pins and from TopMetal2.
if {$view eq "abstract"} {
    read_def $def_file
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set mode    $::env(VIEW_MODE)
set corner  $view
set library ${design}_${mode}_$corner

# Only this corner is loaded. With a second corner in the session, the fast
# view can take the slow corner's delays and periods, which hides hold
# misses at the chip.
define_corners $corner
foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
}
read_def $def_file
read_spef -corner $corner $::env(VIEW_SPEF)
report_parasitic_annotation

# The SDC drives every input with a cell. A timing model can count that cell
# into every arc from a clock port (about 25 ps), which makes hold at the
# chip look better, so the SDC's driving cells are set on the other inputs
# only. The model's clock arcs are tables over the pin's transition, so no
# slew is set on the clock ports either.
rename set_driving_cell ::sdc_set_driving_cell
proc set_driving_cell {args} {
    set free_inputs [all_inputs -no_clocks]
    set ports [lmap port [lindex $args end] {
        expr {$port in $free_inputs ? $port : [continue]}
    }]
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename ::sdc_set_driving_cell set_driving_cell

write_timing_model -corner $corner -library_name $library $view_dir/$library.lib
