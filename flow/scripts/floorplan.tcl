# ----------------------------------------------------------------------------
# floorplan.tcl
# Die and core outline from the netlist area
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 1_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 3:2, wide east to west. Its height steps by 2.16 um, eight rows
# and 45 M4 pitches, so that the width (1.5 times) stays on the 0.054 um site
# grid and the SRAMs, flush with the core's north edge, have their M4 pins on
# the platform's M4 tracks. The margin is eight rows and forty sites.
set utilization 0.52
set margin      2.16
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set step        2.16

# (1.5 h - 2 m) (h - 2 m) = core area, solved for the die height h
set discriminant [expr {25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_area)}]
set height       [expr {(5 * $margin + sqrt($discriminant)) / 3}]
set steps        [expr {int(ceil($height / $step))}]
set die_height  [expr {$steps * $step}]
set die_width   [expr {1.5 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells           %d" $cell_count]
puts [format "cell area       %.1f um2" $cell_area]
puts [format "macro area      %.1f um2" $macro_area]
puts [format "die             %.3f x %.3f um" $die_width $die_height]
puts [format "core            %.3f x %.3f um" $core_width $core_height]
puts [format "utilization     %.1f %%" $achieved]

save_stage 2_1_floorplan.odb
