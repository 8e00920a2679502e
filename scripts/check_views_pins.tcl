# ----------------------------------------------------------------------------
# check_views_pins.tcl
# Outline and pins of the database and the abstract
# ----------------------------------------------------------------------------

set database $::env(PINS_DB)
set abstract $::env(PINS_LEF)
set out      $::env(PINS_OUT)

proc fail {message} {
    puts "check_views_pins: FAIL ($message)"
    exit 1
}

foreach file [list $database $abstract] {
    if {![file exists $file]} { fail "no file $file" }
}

# The database holds its own technology, which the abstract is read into.
read_db $database
read_lef $abstract
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set rows  {}

proc box_row {kind name use box} {
    global dbu
    set layer [$box getTechLayer]
    set layer [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    return [list $kind $name $use $layer \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lappend rows [list outline db - - [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rows [box_row pin_db [$bterm getName] [$bterm getSigType] $box]
        }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "$abstract holds no macro [$block getName]" }
set origin [$master getOrigin]
if {[llength $origin] == 1} { set origin [list [$origin x] [$origin y]] }
lassign $origin left bottom
lappend rows [list outline lef - - [expr {$left / $dbu}] [expr {$bottom / $dbu}] \
                  [expr {($left + [$master getWidth]) / $dbu}] [expr {($bottom + [$master getHeight]) / $dbu}]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend rows [box_row pin_lef [$mterm getName] [$mterm getSigType] $box]
        }
    }
}
foreach box [$master getObstructions] {
    lappend rows [box_row obstruction lef - $box]
}

set channel [open $out w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "check_views_pins: [llength $rows] rows in $out"
