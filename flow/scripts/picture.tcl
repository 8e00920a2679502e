# ----------------------------------------------------------------------------
# picture.tcl
# Cell boxes by unit for the layout picture
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "3_4_detail_place.odb"}]
read_db $build/$database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $build/report/cells.txt w]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}

# Units by the first level of the instance path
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
    if {[$master isBlock]} { set unit sram }
    puts $out "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
