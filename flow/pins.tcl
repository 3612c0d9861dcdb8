# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

set previous_stage 2_macros
set stage          3_pins
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "pin pattern $pattern matches no port"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc macro_span {pattern axis} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low 1e12
    set high -1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        if {$axis eq "x"} {
            set low  [expr {min($low,  double([$box xMin]) / $dbu)}]
            set high [expr {max($high, double([$box xMax]) / $dbu)}]
        } else {
            set low  [expr {min($low,  double([$box yMin]) / $dbu)}]
            set high [expr {max($high, double([$box yMax]) / $dbu)}]
        }
    }
    list $low $high
}

# ----------------------------------------------------------------------------
# Sample input, west
# ----------------------------------------------------------------------------

# The sample bus enters channels A and B from the west gutter, so its pins
# span the edge from channel B northward and none stand south of it.
lassign [macro_span u_smem3* y] - low
lassign [macro_span u_smem0* y] high
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[format %.2f-%.2f $low $high]

# ----------------------------------------------------------------------------
# Decision output, east
# ----------------------------------------------------------------------------

lassign [macro_span u_svmem* y] low high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:[format %.2f-%.2f $low $high]

# ----------------------------------------------------------------------------
# Control, clocks, resets and scan, south
# ----------------------------------------------------------------------------

# The south edge below the west column is closed, since mmem1 stands on it.
lassign [macro_span u_mmem1* x] low high
set south_start [expr {$high + $halo_pin_edge + $pin_corner_keepout}]
set south_end   [expr {$die_width - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[format %.2f-%.2f $south_start $south_end]

# A layout that keeps another's pins takes each signal port's shape and
# place from that layout's DEF instead. The supply pins come later, with
# the grid.
if {$pin_source eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
} else {
    set tech   [ord::get_db_tech]
    set source [open $pin_source]
    set text   [read $source]
    close $source
    set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set copied 0
    foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
            {- (\S+) \+ NET \S+ \+ DIRECTION [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pins_text] {
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL"} {
            error "pin $name of $pin_source is no port of this design"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "$copied pins copied from $pin_source for [llength [$block getBTerms]] ports"
    }
}

source [file join [file dirname [info script]] save.tcl]
