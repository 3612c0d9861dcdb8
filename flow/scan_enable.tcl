# ============================================================================
# scan_enable.tcl
# Times scan enable to every scan and gate enable
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef -corner $corner $::env(CHECK_SPEF)

# A driver that the extraction leaves out may only drive an unloaded net
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set partial 0
set loaded  {}
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
        set partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
        set pins [get_pins -quiet $driver]
        set net  [get_nets -of_objects [expr {[llength $pins] ? $pins : [get_ports $driver]}]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $driver
        }
    }
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Enable pins
# ----------------------------------------------------------------------------

set scan_cells  [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp_*"]
set enables     [get_pins -of_objects [concat $scan_cells $clock_gates] -filter "lib_pin_name == SCE"]
set scan_en     [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths from scan enable
# ----------------------------------------------------------------------------

# One path to each enable pin. A pin without one from scan_en is unreached,
# whatever else drives it.
set path_limit [expr {[llength $enables] + 1}]
foreach side {max min} {
    set reached($side) [dict create]
    set worst($side) none
    foreach path [find_timing_paths -from $scan_en -to $enables -path_delay $side \
            -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        dict set reached($side) [get_full_name [get_property $path endpoint]] $slack
        if {$worst($side) eq "none" || $slack < $worst($side)} {
            set worst($side) $slack
        }
    }
}

set unreached {}
foreach pin $enables {
    set name [get_full_name $pin]
    if {![dict exists $reached(max) $name] || ![dict exists $reached(min) $name]} {
        lappend unreached $name
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc slack_text {slack} {
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        return [format %.4f $slack]
    }
    return none
}

set handle [open $::env(CHECK_OUTPUT) w]
puts $handle "corner               $corner"
puts $handle "scan_cell_enables    [llength [get_pins -of_objects $scan_cells -filter {lib_pin_name == SCE}]]"
puts $handle "clock_gate_enables   [llength [get_pins -of_objects $clock_gates -filter {lib_pin_name == SCE}]]"
puts $handle "enable_pins          [llength $enables]"
puts $handle "reached_setup        [dict size $reached(max)]"
puts $handle "reached_hold         [dict size $reached(min)]"
puts $handle "setup_slack_ns       [slack_text $worst(max)]"
puts $handle "hold_slack_ns        [slack_text $worst(min)]"
puts $handle "partial_annotation   $partial"
puts $handle "loaded_unannotated   [llength $loaded]"
puts $handle "unreached            [llength $unreached]"
foreach name $unreached {
    puts $handle "  $name"
}

foreach {side title} {max setup min hold} {
    with_output_to_variable paths {
        report_checks -from $scan_en -to $enables -path_delay $side -group_path_count 5 \
            -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
    }
    puts $handle "\nworst_${title}_paths"
    puts $handle $paths
}
close $handle
