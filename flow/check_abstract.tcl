# ============================================================================
# check_abstract.tcl
# Reads the abstract back against the routed DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set lef_file    $::env(CHECK_LEF)
set def_file    $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
set faults      {}

# ----------------------------------------------------------------------------
# Die and pins of the routed DEF
# ----------------------------------------------------------------------------

# Only the header and the PINS section are read. Every pin is placed north
# side up in this flow, so its shapes are offsets from its placement point.
set def_pins {}
set in_pins  0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] eq "END PINS"} {
        break
    }
    switch -- [lindex $words 0] {
        UNITS {
            set def_dbu [lindex $words 3]
        }
        DIEAREA {
            set die [lmap index {2 3 6 7} {lindex $words $index}]
        }
        PINS {
            set in_pins 1
        }
    }
    if {!$in_pins} continue
    switch -- [lindex $words 0] {
        - {
            set pin [lindex $words 1]
            set direction [lindex $words [expr {[lsearch $words DIRECTION] + 1}]]
            dict set def_pins $pin direction $direction
            dict set def_pins $pin shapes {}
            set shapes {}
        }
        + {
            switch -- [lindex $words 1] {
                LAYER {
                    lappend shapes [list [lindex $words 2] {*}[lmap index {4 5 8 9} {lindex $words $index}]]
                }
                PLACED - FIXED {
                    lassign [lrange $words 3 4] x y
                    if {[lindex $words 6] ne "N"} {
                        error "check_abstract: pin $pin is placed [lindex $words 6], not N"
                    }
                    set placed [dict get $def_pins $pin shapes]
                    foreach shape $shapes {
                        lassign $shape layer x0 y0 x1 y1
                        lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                    dict set def_pins $pin shapes $placed
                    set shapes {}
                }
            }
        }
    }
}
close $handle
if {![info exists die] || ![dict size $def_pins]} {
    error "check_abstract: no die area or pins in $def_file"
}
lassign $die die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Abstract in a fresh database
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "check_abstract: $lef_file holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {$dbu != $def_dbu} {
    error "check_abstract: the DEF counts $def_dbu units a micron and the technology $dbu"
}

proc box_list {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Size and origin
# ----------------------------------------------------------------------------

if {[$master getType] ne "BLOCK"} {
    lappend faults "macro class is [$master getType], not BLOCK"
}
if {$die_x0 != 0 || $die_y0 != 0} {
    lappend faults "the routed die starts at ($die_x0, $die_y0), not at the origin"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    lappend faults "macro origin is ($origin_x, $origin_y)"
}
set width  [$master getWidth]
set height [$master getHeight]
if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
    lappend faults "macro size [microns $width] x [microns $height] differs from the die"
}

# ----------------------------------------------------------------------------
# Signal pins, their layers and sides
# ----------------------------------------------------------------------------

proc expected_side {pin} {
    foreach {side patterns} [list west $::west_pins east $::east_pins south $::south_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $side
            }
        }
    }
    return none
}

set side_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
                             south $pin_layer_vertical north $pin_layer_vertical]
set side_counts {}
foreach pin [dict keys $def_pins] {
    if {$pin in [list $power_net $ground_net]} continue
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        lappend faults "pin $pin is missing"
        continue
    }
    if {[$mterm getIoType] ne [dict get $def_pins $pin direction]} {
        lappend faults "pin $pin is [$mterm getIoType], the layout has [dict get $def_pins $pin direction]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_list $box]
        }
    }
    if {[lsort $shapes] ne [lsort [dict get $def_pins $pin shapes]]} {
        lappend faults "pin $pin has shapes {$shapes}, the layout has {[dict get $def_pins $pin shapes]}"
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set sides {}
    if {$x0 == 0}       { lappend sides west }
    if {$x1 == $width}  { lappend sides east }
    if {$y0 == 0}       { lappend sides south }
    if {$y1 == $height} { lappend sides north }
    set side [expected_side $pin]
    if {$sides ne [list $side]} {
        lappend faults "pin $pin lies on the {$sides} edge, not $side"
    } elseif {$layer ne [dict get $side_layers $side]} {
        lappend faults "pin $pin is on $layer, not [dict get $side_layers $side]"
    }
    dict incr side_counts "$side $layer"
}
foreach mterm [$master getMTerms] {
    if {![dict exists $def_pins [$mterm getName]]} {
        lappend faults "pin [$mterm getName] is not in the layout"
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_counts {}
foreach {net use} [list $power_net POWER $ground_net GROUND] {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "supply pin $net is missing"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        lappend faults "supply pin $net has use [$mterm getSigType], not $use"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_list $box]
        }
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
        lappend faults "supply pin $net is on {$layers}, not TopMetal1 alone"
    }
    if {[lsort $shapes] ne [lsort [dict get $def_pins $net shapes]]} {
        lappend faults "supply pin $net has [llength $shapes] shapes, the layout [llength [dict get $def_pins $net shapes]]"
    }
    dict set supply_counts $net [llength $shapes]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer up to TopMetal1 is closed over the whole die, and
# TopMetal2 stays free for the chip.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructions {}
foreach box [$master getObstructions] {
    lassign [box_list $box] layer x0 y0 x1 y1
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        dict set obstructions $layer whole
    } elseif {![dict exists $obstructions $layer]} {
        dict set obstructions $layer part
    }
}
foreach layer $blocked_layers {
    if {![dict exists $obstructions $layer]} {
        lappend faults "no obstruction on $layer"
    } elseif {[dict get $obstructions $layer] ne "whole"} {
        lappend faults "the obstruction on $layer leaves part of the die open"
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni $blocked_layers} {
        lappend faults "obstruction on $layer, which stays with the chip"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle "abstract  [file tail $lef_file]"
puts $handle "layout    [file tail $def_file]"
puts $handle "size      [microns $width] x [microns $height] um, origin ($origin_x, $origin_y)"
puts $handle ""
puts $handle [format "%-8s %-10s %5s" side layer pins]
foreach key [lsort [dict keys $side_counts]] {
    puts $handle [format "%-8s %-10s %5d" {*}$key [dict get $side_counts $key]]
}
puts $handle ""
dict for {net count} $supply_counts {
    puts $handle [format "%-8s %-10s %5d shapes" $net TopMetal1 $count]
}
puts $handle ""
puts $handle "obstructions: [join [lmap {layer extent} $obstructions {expr {"$layer ($extent)"}}] {, }]"
puts $handle ""
puts $handle "[llength $faults] faults"
foreach fault $faults {
    puts $handle "  $fault"
}
close $handle

puts "check_abstract: [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    exit 1
}
