# ============================================================================
# views.tcl
# Abstract and timing views of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
set view      $::env(VIEW)
set final_dir $flow_dir/final

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Metal1 to TopMetal1 are blocked over the whole die, so that the chip meets
# the block only at its pins and from TopMetal2.
if {$view eq "abstract"} {
    read_db $final_dir/$design.odb
    set lef_file $final_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    read_lef $lef_file
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: $lef_file holds no macro $design"
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$master findMTerm [$bterm getName]] eq "NULL"} {
            error "views: $lef_file has no pin [$bterm getName]"
        }
    }
    foreach supply [list $power_net $ground_net] {
        set straps 0
        foreach mpin [[$master findMTerm $supply] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr straps
                }
            }
        }
        if {!$straps} {
            error "views: $lef_file has no TopMetal1 pin for $supply"
        }
        puts "views: $supply has $straps TopMetal1 straps"
    }
    puts "views: $lef_file has [llength [$master getMTerms]] pins"
    exit
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Each typical Liberty lies beside its slow one, under the typical corner's
# name.
set typ_libs {}
foreach lib $slow_libs {
    set typ [string map {_slow_1p08V_125C _typ_1p20V_25C} $lib]
    if {$typ eq $lib} {
        error "views: no typical Liberty named for $lib"
    }
    lappend typ_libs $typ
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $view]} {
    error "views: unknown view $view"
}

# Only this corner is loaded. With a second corner in the session, the fast
# view can take the slow corner's delays and periods, which hides hold
# misses at the chip.
define_corners $view
foreach lib [dict get $corner_libs $view] {
    read_liberty -corner $view $lib
}
read_db $final_dir/$design.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The route stage writes the slow and fast copies. The typical copy is
# written here in the same way, at the rules' nominal capacitance unless the
# settings give it a spread of its own.
set spread       [dict merge {typ 1.00} $capacitance_spread]
set nominal_spef $final_dir/$design.spef
set corner_spef  $final_dir/${design}_$view.spef
if {![file exists $corner_spef] || [file mtime $corner_spef] < [file mtime $nominal_spef]} {
    set handle [open $nominal_spef]
    set nominal [read $handle]
    close $handle
    set factor [dict get $spread $view]
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF" scaled]} {
        error "views: $nominal_spef has no capacitance unit of 1 PF"
    }
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    unset nominal scaled
}
read_spef -corner $view $corner_spef
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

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
read_sdc $sdc_file
rename set_driving_cell {}
rename ::sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set library  ${design}_$view
set lib_file $final_dir/$library.lib
write_timing_model -corner $view -library_name $library $lib_file

read_liberty -corner $view $lib_file
if {![llength [get_lib_cells -quiet $library/$design]]} {
    error "views: $lib_file holds no cell $design"
}
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [get_lib_pins -quiet $library/$design/[$bterm getName]]]} {
        error "views: $lib_file has no pin [$bterm getName]"
    }
    incr pins
}
puts "views: $lib_file has $pins signal pins"
