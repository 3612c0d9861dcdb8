# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

set previous_stage 6_columns
set stage          7_global_place
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers

# Placement leaves the netlist alone. Its own repair strung the reset and
# scan enable nets into chains of dozens of buffers, so the control ports get
# trees of their own after stitching.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

source [file join [file dirname [info script]] save.tcl]
