# ----------------------------------------------------------------------------
# place.tcl
# Placement of the new cells around a locked layout
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/common.tcl

open_stage 6_0_eco_netlist.odb {SS FF}
set block [ord::get_db_block]
set out   $build/report
file mkdir $out
set release_cells [read_snapshot_cells $build/release_cells.txt]
set release_nets  [read_snapshot_nets $build/release_nets.txt]

# ----------------------------------------------------------------------------
# New cells at their centroids
# ----------------------------------------------------------------------------

remove_fillers

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]]} { lappend added $inst }
}
set estimates [estimate_locations $added]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $added {
    lassign [dict get $estimates $inst] x y
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation [expr {$x - $x % $site_width}] $y
    $inst setPlacementStatus PLACED
}
puts "new cells: [llength $added]"

# ----------------------------------------------------------------------------
# Tap buffers
# ----------------------------------------------------------------------------

# New logic that reads a release net loads it and draws its route towards
# the new cells. On lane 0's output saturation the clip detect cost 38 ps
# that way. A release net with new logic loads and less than 100 ps of setup
# slack at SS (placement estimate, new loads included) therefore drives
# them through a buffer placed by the release pin nearest to them.
set tap_slack 100
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set taps 0
foreach net [$block getNets] {
    if {![dict exists $release_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set new_loads {}
    set release_pins {}
    set new_driver 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $release_cells [$inst getName]]} {
            lappend release_pins $iterm
        } elseif {[$iterm isOutputSignal]} {
            set new_driver 1
        } elseif {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend new_loads $iterm
        }
    }
    if {$new_driver || ![llength $new_loads] || ![llength $release_pins]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    puts [format "tap %-56s %3d new loads, slack %.1f ps" [$net getName] [llength $new_loads] $slack]
    if {$slack >= $tap_slack} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $new_loads {
        set inst [$iterm getInst]
        if {[dict exists $estimates $inst]} {
            lassign [dict get $estimates $inst] x y
        } else {
            lassign [box_centre [$inst getBBox]] x y
        }
        incr sum_x $x
        incr sum_y $y
    }
    set load_x [expr {$sum_x / [llength $new_loads]}]
    set load_y [expr {$sum_y / [llength $new_loads]}]
    set nearest ""
    foreach iterm $release_pins {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }

    set buffer [odb::dbInst_create $block $tap_master eco_tap_$taps]
    set output [odb::dbNet_create $block eco_tap_net_$taps]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [box_centre [[$nearest getInst] getBBox]] x y
    $buffer setLocation [expr {$x - $x % $site_width}] [expr {$y - [$tap_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set estimates $buffer [list $x $y]
    lappend added $buffer
    incr taps
}
puts "tap buffers: $taps"

# ----------------------------------------------------------------------------
# Slew and load of the new nets
# ----------------------------------------------------------------------------

# A new flag register stands by its logic and drives a long wire to its
# relay. repair_design buffers and sizes such nets, with every release net
# set dont_touch so that only new logic changes. Release cells stay free,
# since a buffer can't be put in front of a dont_touch load, and any of them
# that repair_design resizes gets its master back.
estimate_parasitics -placement

set held {}
foreach net [$block getNets] {
    if {[dict exists $release_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design -slew_margin 20 -cap_margin 20

# The tap buffers lengthen the clip detects, whose new cells are sized and
# buffered for setup here, with release cells held as they are. The
# placement estimate read release paths up to 5 ps above sign-off, hence
# the margin.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen_cells $inst
    }
}
repair_timing -setup -setup_margin 30 -max_utilization 70
foreach inst $frozen_cells { $inst setDoNotTouch 0 }

# The changed s_axil_rdata cones lost the release's hold buffers that sat
# inside them. Hold is repaired on the new nets only, with a margin for the
# placement estimate, which reads some release paths 30 ps below sign-off.
repair_timing -hold -hold_margin 20 -max_utilization 70
foreach net $held { $net setDoNotTouch 0 }

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name]} continue
    set master [lindex [dict get $release_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        puts "repair_design resized release cell $name, master restored"
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && $inst ni $added} { lappend repaired $inst }
}
puts "cells from repair_design and hold repair: [llength $repaired]"
lappend added {*}$repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every release cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $added {
    if {![dict exists $estimates $inst]} continue
    lassign [dict get $estimates $inst] x y
    lassign [box_centre [$inst getBBox]] placed_x placed_y
    puts [format "%-60s %-28s %.2f um from its centroid" [$inst getName] [[$inst getMaster] getName] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
}

filler_placement $fillers
global_connect
check_placement -verbose

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

save_stage 6_1_eco_place.odb
write_verilog $build/6_1_eco_place.v

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items { puts $channel $item }
    close $channel
}

set present [dict create]
set moved {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $release_cells $name]} continue
    lassign [dict get $release_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed [lmap name [dict keys $release_cells] {
    if {[dict exists $present $name]} continue
    set name
}]
set added_names [lsort [lmap inst $added {$inst getName}]]

# A net is rerouted when its pins differ from the release or a cell on it
# moved. Nets of the release that are gone lose their wires with them.
set touched [dict create]
foreach name [concat $added_names $moved] { dict set touched $name 1 }
set reroute {}
set current [dict create]
set kinds [dict create new 0 clock 0 scan 0 logic 0 fewer 0 moved 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    dict set current $name 1
    set changed [expr {![dict exists $release_nets $name] || [dict get $release_nets $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins {
            if {[dict exists $touched [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
                set changed 1
                break
            }
        }
        if {$changed} { dict incr kinds moved }
    } elseif {![dict exists $release_nets $name]} {
        dict incr kinds new
    } else {
        set gained [lmap pin $pins { if {$pin in [dict get $release_nets $name]} continue; set pin }]
        if {![llength $gained]} {
            dict incr kinds fewer
        } elseif {[$net getSigType] eq "CLOCK" || [lsearch -glob $gained */CLK] >= 0} {
            dict incr kinds clock
        } elseif {[lsearch -regexp $gained {/(SI|SE)$}] >= 0} {
            dict incr kinds scan
        } else {
            dict incr kinds logic
        }
    }
    if {$changed} { lappend reroute $name }
}
# Release wires that run over the metal of a new cell are routed again too,
# since held wires and pins are both fixed to the router.
set skip [dict create]
foreach name $reroute { dict set skip $name 1 }
set crossing [nets_over_cells $added $skip 40]
lappend reroute {*}$crossing

set nets_gone [lmap name [dict keys $release_nets] {
    if {[dict exists $current $name]} continue
    set name
}]

write_list $out/eco_cells_added.txt   $added_names
write_list $out/eco_cells_removed.txt [lsort $removed]
write_list $out/eco_cells_moved.txt   [lsort $moved]
write_list $out/eco_nets_reroute.txt  [lsort $reroute]
write_list $out/eco_nets_removed.txt  [lsort $nets_gone]

set summary [open $out/eco_place.txt w]
puts $summary [format "%-22s %6d" "cells added"     [llength $added_names]]
puts $summary [format "%-22s %6d" "cells removed"   [llength $removed]]
puts $summary [format "%-22s %6d" "cells moved"     [llength $moved]]
puts $summary [format "%-22s %6d" "nets to reroute" [llength $reroute]]
puts $summary [format "%-22s %6d" "  new nets"        [dict get $kinds new]]
puts $summary [format "%-22s %6d" "  clock, new loads"  [dict get $kinds clock]]
puts $summary [format "%-22s %6d" "  scan, new loads"   [dict get $kinds scan]]
puts $summary [format "%-22s %6d" "  logic, new loads"  [dict get $kinds logic]]
puts $summary [format "%-22s %6d" "  loads removed"     [dict get $kinds fewer]]
puts $summary [format "%-22s %6d" "  on moved cells"    [dict get $kinds moved]]
puts $summary [format "%-22s %6d" "  over new cells"  [llength $crossing]]
puts $summary [format "%-22s %6d" "nets removed"    [llength $nets_gone]]
close $summary
puts [exec cat $out/eco_place.txt]
