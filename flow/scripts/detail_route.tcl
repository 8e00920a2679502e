# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 5_1_global_route.odb
set out $build/report
file mkdir $out

if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# M4 tracks on the SRAM pins
# ----------------------------------------------------------------------------

# SRAM pins off the platform's M4 tracks leave the router without a path to
# some of them (DRT-0255). The floorplan's die height puts them on the
# tracks. Should they be off, the M4 tracks move onto the pins, and so do the
# M4 ports on the west and east edges. Nothing else has shapes on M4.
set block  [ord::get_db_block]
set m4     [[ord::get_db_tech] findLayer M4]
set pitch  48
set sram   ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram $inst }
}
set pin_box [[$sram findITerm addr_in\[0\]] getBBox]
set offset  [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) % $pitch}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2) % $pitch != $offset} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on the SRAM track pattern"
        }
    }
}
set grid [$block findTrackGrid $m4]
set track_offset [expr {[lindex [$grid getGridPatternY 0] 0] % $pitch}]
if {$track_offset != $offset} {
    odb::dbTrackGrid_destroy $grid
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {($offset + $pitch) / 1000.0}] -y_pitch [expr {$pitch / 1000.0}]
}

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m4} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set shift  [expr {$offset - $centre % $pitch}]
            if {$shift == 0} continue
            set status [$bpin getPlacementStatus]
            set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m4 {*}$corners
            $bpin setPlacementStatus $status
            incr moved
        }
    }
}
puts "M4 track offset [expr {($offset + $pitch) / 1000.0}] um, M4 ports moved: $moved"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The router runs until no marker is left. stage_run stops it, and the stage
# fails, when the count has not fallen for several iterations.
detailed_route \
    -output_drc            $out/route_drc.rpt \
    -drc_report_iter_step  5 \
    -droute_end_iter       64 \
    -verbose               1

set markers [route_markers $out/route_drc.rpt]
puts "router markers: $markers"
if {$markers} {
    save_stage 5_2_detail_route.failed.odb
    error "$markers router markers after detailed routing"
}

if {[check_antennas -report_file $out/route_antenna.rpt]} {
    error "antenna violations after detailed routing"
}

save_stage 5_2_detail_route.odb
