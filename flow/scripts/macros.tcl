# ----------------------------------------------------------------------------
# macros.tcl
# SRAM row flush with the north edge
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 2_2_pins.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# SRAMs by hierarchy
# ----------------------------------------------------------------------------

set tap_store {}
set rotation_table {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch -glob -- [$inst getName] {
        u_tap_store/*      { lappend tap_store $inst }
        u_rotation_table/* { lappend rotation_table $inst }
        default            { error "SRAM outside the tap store and rotation table: [$inst getName]" }
    }
}
set tap_store [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tap_store]
if {[llength $tap_store] != 4 || [llength $rotation_table] != 1} {
    error "expected four tap store SRAMs and one rotation table SRAM"
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------

# Each pair is mirrored so that both pin edges (M4, on the SRAM's west side
# at R0) face a channel that opens south to the logic.
set master        [[lindex $tap_store 0] getMaster]
set sram_width    [um [$master getWidth]]
set sram_height   [um [$master getHeight]]
set channel       12.0
set pair_width    [expr {2 * $sram_width + $channel}]
set site          0.054
set sram_bottom   [expr {$core_top - $sram_height}]

proc snap {x} {
    global core_left site
    return [expr {$core_left + round(($x - $core_left) / $site) * $site}]
}

# Pair centres divide the core so that the tap store sits under the tap
# stream pins and the rotation table under the AXI4-Lite pins.
set west_pair     [snap [expr {$core_left + 0.20 * $core_width - $pair_width / 2}]]
set middle_pair   [snap [expr {$core_left + 0.50 * $core_width - $pair_width / 2}]]
set rotation_left [snap [expr {$core_left + 0.82 * $core_width - $sram_width / 2}]]

set placements [list \
    [lindex $tap_store 0] $west_pair                                        MY \
    [lindex $tap_store 1] [expr {$west_pair + $sram_width + $channel}]       R0 \
    [lindex $tap_store 2] $middle_pair                                      MY \
    [lindex $tap_store 3] [expr {$middle_pair + $sram_width + $channel}]     R0 \
    [lindex $rotation_table 0] $rotation_left                               R0]

foreach {inst x orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set macros [concat $tap_store $rotation_table]
set faults {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box yMax] != [$core yMax]} {
        lappend faults "$name is not flush with the north edge"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    puts [format "%-32s %-3s x %8.3f y %8.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
}

save_stage 2_3_macros.odb
