# ============================================================================
# check.tcl
# Placed-design checks of constraints, port paths, macros and supplies
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $report_dir
set check_stage $::env(CHECK_STAGE)
set check_sdc   $::env(CHECK_SDC)
set mode        [file rootname [file tail $check_sdc]]
set faults      {}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $flow_dir/$check_stage.odb

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each query of the SDC is counted while it is read. An empty answer is a
# fault, since the timer only warns.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $check_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename ::checked_$command $command
}
foreach query $::empty_queries {
    lappend faults "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_file $report_dir/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_file
set handle [open $setup_file]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    lappend faults "check_setup in $mode reports:\n$text"
}

# ----------------------------------------------------------------------------
# Paths from inputs to outputs
# ----------------------------------------------------------------------------

# Every input lands in a register and every output leaves one, so the timer
# must find no path between ports, constrained or not. Each output is asked
# alone, because the timer leaves out unconstrained paths from a report that
# holds a constrained one. An answer with neither a path nor the timer's
# empty answer is a fault too.
set port_file $report_dir/port_paths_$mode.txt
close [open $port_file w]
set inputs [all_inputs -no_clocks]
foreach output [all_outputs] {
    set handle [open $port_file a]
    puts $handle "== [get_full_name $output]"
    close $handle
    report_checks -from $inputs -to $output -unconstrained >> $port_file
}
set handle [open $port_file]
set answers {}
foreach line [split [read $handle] \n] {
    if {[regexp {^== (.*)$} $line -> output]} {
        dict set answers $output none
    } elseif {[string match "Startpoint:*" $line]} {
        dict set answers $output path
    } elseif {$line eq "No paths found." && [dict get $answers $output] eq "none"} {
        dict set answers $output clear
    }
}
close $handle
set reached {}
foreach output [all_outputs] {
    set name [get_full_name $output]
    set answer [expr {[dict exists $answers $name] ? [dict get $answers $name] : "none"}]
    if {$answer eq "path"} {
        lappend reached $name
    } elseif {$answer ne "clear"} {
        lappend faults "no answer for output $name in [file tail $port_file]"
    }
}
if {[llength $reached]} {
    lappend faults "paths from inputs reach [llength $reached] outputs in $mode: [join [lrange $reached 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement} message]} {
    lappend faults "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list $power_net $ground_net]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $power_net or $ground_net"
            }
        }
    }
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $report_dir/check_$mode.txt w]
foreach fault $faults {
    puts $report $fault
}
puts $report "[llength $faults] faults in $check_stage with $mode constraints"
close $report
puts "check: [llength $faults] faults in $check_stage with $mode constraints"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    exit 1
}
