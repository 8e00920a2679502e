# ----------------------------------------------------------------------------
# pins.tcl
# Pins by edge, following the data flow
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [get_ports $pattern]
        if {![llength $found]} { error "no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# The tap stream enters above the tap store in the west and middle, and the
# AXI4-Lite pins above the rotation table and register file in the east.
set north_split [expr {0.62 * $width}]

set west        [ports s_axis_smp_*]
set east        [ports m_axis_sum_*]
set north_taps  [ports s_axis_tap_*]
set north_axil  [ports s_axil_* axil_clk axil_rst_n]
set south       [ports clk rst_n scan_*]

set_io_pin_constraint -pin_names $west       -region left:*
set_io_pin_constraint -pin_names $east       -region right:*
set_io_pin_constraint -pin_names $north_taps -region top:0-$north_split
set_io_pin_constraint -pin_names $north_axil -region top:$north_split-$width
set_io_pin_constraint -pin_names $south      -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

set placed [llength $west]
incr placed [llength $east]
incr placed [llength $north_taps]
incr placed [llength $north_axil]
incr placed [llength $south]
if {$placed != [llength [$block getBTerms]]} {
    error "$placed of [llength [$block getBTerms]] ports have an edge"
}

save_stage 2_2_pins.odb
