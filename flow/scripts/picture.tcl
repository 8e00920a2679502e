# ----------------------------------------------------------------------------
# picture.tcl
# Cell boxes and signal wires for the layout pictures
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database   [setting PICTURE_DB 3_4_detail_place.odb]
set cells_file [setting PICTURE_CELLS report/cells.txt]
set wires_file [setting PICTURE_WIRES ""]

read_db $build/$database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

file mkdir [file dirname $build/$cells_file]
set out [open $build/$cells_file w]

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}

# Units by the first level of the instance path. Fillers and taps are
# left out by their master type.
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    set unit other
    foreach {pattern label} {
        {*u_tap_file*}        tap_file
        {*u_recursion_lane*}  recursion_lane
        {*u_weight_file*}     weight_file
        {*u_combining_lane*}  combining_lane
        {u_sample_input*}     sample_input
        {u_sum_output*}       sum_output
        {u_register_file*}    register_file
    } {
        if {[string match $pattern $name]} {
            set unit $label
            break
        }
    }
    if {[$master isBlock]} {
        puts $out "sram [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $name"
        incr srams
        continue
    }
    puts $out "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out

if {$srams == 0} {
    error "no SRAM in $database"
}
puts "$srams SRAMs written to $cells_file"

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

if {$wires_file ne ""} {
    # Every straight piece of the detailed routes, one line per piece, as the
    # centre line from end to end. Vias and patches are left out.
    set out      [open $build/$wires_file w]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    set segments 0

    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {![$shape isSegment]} continue
                set layer [[$shape getTechLayer] getName]
                if {[$shape getDX] >= [$shape getDY]} {
                    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    puts $out "$layer [um [$shape xMin]] [um $middle] [um [$shape xMax]] [um $middle]"
                } else {
                    set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    puts $out "$layer [um $middle] [um [$shape yMin]] [um $middle] [um [$shape yMax]]"
                }
                incr segments
            }
        }
    }
    close $out

    if {$segments == 0} {
        error "no routed signal wire in $database"
    }
    puts "$segments wire segments written to $wires_file"
}
