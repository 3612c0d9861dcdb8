# ============================================================================
# check_handoff.tcl
# Times the hand-off folder under its own constraints
# ============================================================================

# The script runs in a namespace that sees the hand-off folder but not the
# project, so it sources none of the flow's settings and takes the kit's
# Liberty from the environment.
set top     $::env(READBACK_TOP)
set mode    $::env(READBACK_MODE)
set corner  $::env(READBACK_CORNER)
set folder  $::env(READBACK_FOLDER)
set output  $::env(READBACK_OUTPUT)

if {![llength $::env(READBACK_LIBERTY)]} {
    puts stderr "check_handoff: no Liberty given for corner $corner"
    exit 1
}
set spef [glob -nocomplain $folder/spef/${top}_${corner}_*.spef]
if {[llength $spef] != 1} {
    puts stderr "check_handoff: the folder holds [llength $spef] parasitics of corner $corner"
    exit 1
}
set spef [lindex $spef 0]

# Constraints of this mode and corner
set sdc $folder/sdc/${top}_${mode}_$corner.sdc
if {![file isfile $sdc]} {
    puts stderr "check_handoff: the folder holds no constraints of mode $mode at corner $corner"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(READBACK_LIBERTY) {
    read_liberty $lib
}
read_verilog $folder/netlist/$top.v
link_design $top
read_spef $spef

# A driver that the extraction leaves out may only drive an unloaded net.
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
        set net  [expr {[llength $pins] ? [get_nets -of_objects $pins] : [get_nets -quiet $driver]}]
        if {![llength $net] ||
            [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $driver
        }
    }
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# Read as a chip's timer reads it, with no variable of the flow set
read_sdc $sdc

set handle [open $output w]
puts $handle "mode                 $mode"
puts $handle "corner               [string range [file rootname [file tail $spef]] [string length $top]+1 end]"
puts $handle "constraints          [file tail $sdc]"
puts $handle "setup_slack_ns       [format %.4f [worst_slack -max]]"
puts $handle "hold_slack_ns        [format %.4f [worst_slack -min]]"
puts $handle "partial_annotation   $partial"
puts $handle "loaded_unannotated   [llength $loaded]"
foreach driver $loaded {
    puts $handle "  $driver"
}
close $handle

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

proc slack_text {port side} {
    set slack [get_property $port slack_$side]
    expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}
}

set handle [open $::env(READBACK_PORTS) w]
puts $handle "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $handle "[get_full_name $port]\t[get_property $port direction]\t[slack_text $port max]\t[slack_text $port min]"
}
close $handle
