# ============================================================================
# scan.tcl
# Swaps every flip-flop for its scan twin
# ============================================================================

set previous_stage 3_pins
set stage          4_scan
source [file join [file dirname [info script]] load.tcl]

# odb can't swap between masters of unlike pins, so each flip-flop is made
# anew under its own name, on the same nets, and the old one is removed. The
# scan data pins stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old_master]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__replaced"
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $old_master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm $scan_enable_pin] connect $scan_enable_net
    odb::dbInst_destroy $inst
    incr swapped
}

set report [open $report_dir/scan_swap.txt w]
puts $report [format "%-26s %8d" "flip-flops swapped" $swapped]
close $report
puts "scan: $swapped flip-flops swapped"

source [file join [file dirname [info script]] save.tcl]
