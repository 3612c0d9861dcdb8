# ============================================================================
# check_timing_views.tcl
# Reads the netlist, parasitics and Liberty views into timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set_thread_count $thread_count
set task   $::env(CHECK_TASK)
set source $::env(CHECK_SOURCE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The flat design is the netlist view with its parasitics. The model is the
# Liberty view inside a top of the same ports, with the cell library beside
# it for the SDC's driving cell, as the chip reads it.
define_corners $corner
foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
}
if {$source eq "model"} {
    read_liberty -corner $corner $::env(CHECK_LIBERTY)
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

if {$source eq "netlist"} {
    read_spef -corner $corner $::env(CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Port slack tables
# ----------------------------------------------------------------------------

proc slack_text {port side} {
    set slack [get_property $port slack_$side]
    expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}
}

proc write_port_slack {file_name} {
    set handle [open $file_name w]
    puts $handle "port\tdirection\tsetup_ns\thold_ns"
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        puts $handle "$name\t[get_property $port direction]\t[slack_text $port max]\t[slack_text $port min]"
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Whole-block slack
# ----------------------------------------------------------------------------

# The netlist is timed as sign-off times it, with the clocks propagated and
# the port budgets counted from the mean clock arrival. A driver that the
# extraction leaves out may only drive an unloaded net, such as an unread
# input or a spare output.
if {$task eq "slack"} {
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

    # The report prints periods to 10 ps, so each is taken from its frequency.
    with_output_to_variable periods {
        report_clock_min_period
    }

    set handle [open $output w]
    foreach {line clock frequency} [regexp -all -inline -line {^(\S+) period_min = \S+ fmax = (\S+)} $periods] {
        puts $handle [format "%-20s %.4f" min_period_${clock}_ns [expr {1000.0 / $frequency}]]
    }
    puts $handle "setup_slack_ns       [format %.4f [worst_slack -max]]"
    puts $handle "hold_slack_ns        [format %.4f [worst_slack -min]]"
    puts $handle "partial_annotation   $partial"
    puts $handle "loaded_unannotated   [llength $loaded]"
    foreach driver $loaded {
        puts $handle "  $driver"
    }
    close $handle
    write_port_slack $::env(CHECK_PORTS)
    exit
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Both the flat design and the model are timed with the port budgets counted
# from the clock edge at the pins, since a model has no registers from which
# to take the mean clock arrival. The clocks are propagated all the same, so
# each port slack holds the arc of the model or the paths of the netlist.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

write_port_slack $output
