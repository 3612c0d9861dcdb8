# ============================================================================
# scan_chains.tcl
# Scan chains stitched by placed location
# ============================================================================

set previous_stage 7_global_place
set stage          8_scan_chains
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

# The port behind a data pin, through buffers that placement added
proc data_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan cells by clock
# ----------------------------------------------------------------------------

# A reset synchronizer's first stage samples a reset port. It goes into its
# chain just ahead of the stage that it feeds, so that no chain ends on it
# and no other scan cell reads it.
set scan_masters [dict values $scan_twins]
set units {}
set followers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[data_port [pin_net $inst D]] ni $reset_ports} {
        lappend units [list $inst]
        continue
    }
    set second ""
    foreach iterm [[pin_net $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
            set second [$iterm getInst]
        }
    }
    if {$second eq ""} { error "synchronizer [$inst getName] feeds no second stage" }
    dict set followers [$second getName] 1
    lappend units [list $inst $second]
}

set domains {}
foreach unit $units {
    set head [lindex $unit 0]
    if {[llength $unit] == 1 && [dict exists $followers [$head getName]]} continue
    set clock [clock_root [pin_net $head CLK]]
    if {$clock eq ""} { error "no clock port found for [$head getName]" }
    lassign [$head getLocation] x y
    dict lappend domains $clock [list $x $y $unit]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each clk chain takes a strip of the core from west to east and runs north
# along its west half and back south along its east half, so that both ends
# lie near the scan pins on the south edge.
proc serpentine {cells} {
    set cells [lsort -integer -index 0 $cells]
    set half [expr {[llength $cells] / 2}]
    set west [lsort -integer -index 1 [lrange $cells 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $cells $half end]]
    concat $west $east
}

set chains {}
set clk_chains [expr {$scan_chains - 1}]
set clk_cells  [lsort -integer -index 0 [dict get $domains clk]]
set count      [llength $clk_cells]
for {set strip 0} {$strip < $clk_chains} {incr strip} {
    set first [expr {$strip * $count / $clk_chains}]
    set last  [expr {($strip + 1) * $count / $clk_chains - 1}]
    lappend chains clk [serpentine [lrange $clk_cells $first $last]]
}
lappend chains aclk [serpentine [dict get $domains aclk]]
if {[dict size $domains] != 2} {
    error "scan cells on clocks [dict keys $domains], expected clk and aclk"
}

# Chains by the position of their scan input, so that each strip meets the
# nearest port pair. scan_in[k] and scan_out[k] always close one chain.
set clk_indexes {}
for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index == $scan_aclk_chain} continue
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    lappend clk_indexes [list [$box xMin] $index]
}
set chain_indexes [lmap item [lsort -integer -index 0 $clk_indexes] { lindex $item 1 }]
lappend chain_indexes $scan_aclk_chain

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The scan outputs are tied low in the RTL. Their tie cells go, and the last
# cell of each chain drives the port from its own output net.
set report [open $report_dir/scan_chains.txt w]
foreach {clock cells} $chains chain $chain_indexes {
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    set length 0
    foreach cell $cells {
        foreach inst [lindex $cell 2] {
            [$inst findITerm $scan_data_pin] connect $net
            set net [pin_net $inst Q]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm Q] connect $net
            }
            incr length
        }
    }

    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
    }
    $output connect $net

    puts $report [format "%2d %-5s %6d" $chain $clock $length]
}
close $report

source [file join [file dirname [info script]] save.tcl]
