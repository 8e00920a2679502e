# ----------------------------------------------------------------------------
# clock_slew.tcl
# Clock pin slew of the routed database at TT
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

# The specification limits clock pin slew at TT, and a session with the slow
# and fast corners cannot read it, so this one loads TT alone. On run 18 the
# routed leaf nets of recursion lane 1 gave 62.6 ps at TT and only 66.7 ps at
# SS, because their wires, not their drivers, set the edge.
open_stage 5_2_detail_route.odb {TT}
set ::clock_tree_built 1
read_constraints
read_spef $build/5_2_detail_route.spef

set threshold [expr {[info exists ::env(CLOCK_SLEW_TT)] ? $::env(CLOCK_SLEW_TT) : 57.0}]
set block [ord::get_db_block]
set leaves [dict create]
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        set clock_pin CLK
    } elseif {[$master isBlock]} {
        set clock_pin clk
    } else {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/$clock_pin"]
    if {$pin eq "NULL"} { error "clock slew: no timing pin for [$inst getName]/$clock_pin" }
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} continue
    incr pins
    set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock slew: no driver for [$inst getName]/$clock_pin" }
    set name [[$driver getInst] getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
        dict set leaves $name $slew
    }
}

# One line for each driver, with its worst clock pin
set out [open $build/report/clock_slew_tt.txt w]
dict for {name slew} $leaves {
    puts $out [format "%s %.1f" $name $slew]
}
close $out
puts [format "clock slew at TT: %d pins over %.1f ps behind %d drivers" $pins $threshold [dict size $leaves]]
