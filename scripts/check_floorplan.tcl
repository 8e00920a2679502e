# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, macro and scan targets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_4_detail_place.odb"}]
set floorplan 2_1_floorplan.odb

read_libraries
read_db $build/$database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc expect {condition message} {
    global faults
    if {![uplevel 1 [list expr $condition]]} { lappend faults $message }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set ratio [expr {[$die dx] / double([$die dy])}]
puts [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
expect {abs($ratio - 1.5) < 0.001} "die is not 3:2 wide east to west"

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

# The floorplan stage's own database holds exactly the synthesized cells and
# the SRAMs, before taps and repair.
set planned [odb::dbDatabase_create]
odb::read_db $planned $build/$floorplan
set planned_block [[$planned getChip] getBlock]
set used 0.0
foreach inst [$planned_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set planned_core [$planned_block getCoreArea]
set utilization [expr {100.0 * $used / ([$planned_core dx] * double([$planned_core dy]))}]
puts [format "utilization at floorplan %.2f %%" $utilization]
expect {abs($utilization - 52.0) <= 1.0} [format "utilization at floorplan is %.2f %%, not 52 %%" $utilization]
expect {[$planned_core dx] == [$core dx] && [$planned_core dy] == [$core dy]} "core changed after the floorplan"

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halo   [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
expect {[llength $macros] == 5} "found [llength $macros] SRAMs, not 5"

set tap_store {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    set name [$inst getName]
    puts [format "%-32s %-3s x %8.3f y %8.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    expect {[$box yMax] == [$core yMax]} "$name is not flush with the north edge of the core"
    expect {[$inst getPlacementStatus] in {LOCKED FIRM}} "$name is not fixed"
    expect {[$inst getOrient] in {R0 MY}} "$name has orientation [$inst getOrient]"
    if {[string match u_tap_store/* $name]} { lappend tap_store $inst }
}

# Every SRAM signal pin must sit on an M4 track, or the router finds no
# access to it.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set off_track 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch != 0} { incr off_track }
    }
}
expect {$off_track == 0} "$off_track SRAM pins lie off the M4 tracks"

# Pairs (0, 1) and (2, 3) face each other across a 12 um channel: the
# west one mirrored, so both pin edges border the channel.
foreach {west east} $tap_store {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} "[$west getName] and [$east getName] are not a mirrored pair"
    expect {abs([um $gap] - 12.0) < 0.06} [format "channel between [$west getName] and [$east getName] is %.3f um" [um $gap]]
}

set crowded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            lappend crowded [$inst getName]
        }
    }
}
expect {![llength $crowded]} "[llength $crowded] cells inside the 2 um SRAM keep-out, first [lrange $crowded 0 2]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
    {^s_axis_smp_}                            west
    {^m_axis_sum_}                            east
    {^(s_axis_tap_|s_axil_|axil_clk|axil_rst_n)} north
    {^(clk|rst_n|scan_)}                       south
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $sides {
        if {[regexp $pattern $name]} { set side $wanted; break }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [switch -- $side {
        west  { expr {[$box xMin] == [$die xMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        default { expr 0 }
    }]
    expect {$edge} "port $name is not on its $side edge"
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    expect {[$layer getRoutingLevel] <= 7} "port $name is on [$layer getName]"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input that drives logic meets only buffers, and every output is
# driven by one. Hold repair may turn a port buffer into a delay buffer (HB),
# which is a buffer as well. The clock ports feed their trees and are judged
# there.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {clk axil_clk}} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {$wanted && ![regexp {^(BUFx|HB[0-9])} [$master getName]]} {
            lappend unbuffered "[$bterm getName] ([$master getName])"
        }
    }
}
puts "ports without a buffer: [llength $unbuffered]"
expect {![llength $unbuffered]} "[llength $unbuffered] ports meet logic without a buffer: [lrange $unbuffered 0 7]"

# ----------------------------------------------------------------------------
# Cell orientation
# ----------------------------------------------------------------------------

# A cell that is not flipped with its row has its rails on the wrong supply.
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set misoriented {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set y [lindex [$inst getLocation] 1]
    set orient [$inst getOrient]
    if {![dict exists $row_orient $y]} {
        lappend misoriented "[$inst getName] (off the rows)"
        continue
    }
    set wanted [dict get $row_orient $y]
    if {$wanted eq "R0" && $orient in {R0 MY} || $wanted eq "MX" && $orient in {MX R180}} continue
    lappend misoriented "[$inst getName] ($orient in a $wanted row)"
}
puts "cells not oriented with their row: [llength $misoriented]"
expect {![llength $misoriented]} "[llength $misoriented] cells not oriented with their row: [lrange $misoriented 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [$block getMaxRoutingLayer]
set top [expr {$top_level > 0 ? [[[ord::get_db_tech] findRoutingLayer $top_level] getName] : "no layer"}]
puts "signal routing up to $top"
expect {$top_level == 7} "signal routing goes up to $top, not M7"
foreach net {VDD VSS} {
    set pins [[$block findBTerm $net] getBPins]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    expect {[$layer getName] eq "M9"} "$net pins are on [$layer getName], not M9"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is a scan flop but the reset synchronizer stages, which are fed
# from a reset port or from another plain flop.
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan; continue }
    if {![regexp {^(DFF|DHL)} $master]} continue
    lassign [driver_through_buffers [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in {rst_n axil_rst_n}} continue
    if {$kind eq "inst" && [regexp {^DFF} [[$source getMaster] getName]]} continue
    lappend plain [$inst getName]
}
puts "scan flops $scan"
expect {$scan > 0} "no scan flops"
expect {![llength $plain]} "[llength $plain] functional flops are not scan flops, first [lrange $plain 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    error "[llength $faults] floorplan checks failed"
}
puts "floorplan checks passed"
