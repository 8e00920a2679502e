# ----------------------------------------------------------------------------
# eco.tcl
# Threshold swaps and routed repair cells on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 5_2_detail_route.odb {SS FF}
set out $build/report
file mkdir $out
set block [ord::get_db_block]

# Sign-off read input port paths 10 ps below this stage's own figure in
# one run (-4.5 against +6.0 ps), so setup is swapped to 15 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The parasitics come from extract.tcl, run before this stage, because
# extraction drops the router's patches from the database that is saved
# here. Threshold swaps change no wire, so they stay valid.
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $build/5_2_detail_route.spef
read_spef -corner ff $build/5_2_detail_route.spef
report_insertion_delays {ss ff}
report_slack "routed"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The specification limits clock pin slew to 60 ps at TT. Run 12's sign-off
# found two pins at 61.1 ps, which this stage read at 86.1 ps at SS, and the
# next pins, under the limit at TT, at 85.1 ps. Leaves that drive a pin over
# 80 ps at SS go one threshold step faster.
set clock_slew_limit 80.0
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $clock_slew_limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set leaf [get_cells -of_objects $driver]
        dict set leaves [get_full_name $leaf] $leaf
    }
}
set swapped_leaves 0
dict for {name leaf} $leaves {
    set target [faster [get_property $leaf ref_name]]
    if {$target ne "" && [swap_cell $leaf $target]} { incr swapped_leaves }
}
puts "clock leaves faster for pin slew over $clock_slew_limit ps at SS: $swapped_leaves"
report_insertion_delays {ss ff}

# Where the wire sets the edge, a faster driver gains little: on run 18 a
# leaf 6 to 17 um west of its twelve registers gave 62.6 ps at TT with a
# 19.9 ps edge at its own output. Each driver that clock_slew.tcl found
# over its TT threshold is moved to the centre of its loads, and its nets
# are routed again.
set clock_moves {}
set slew_list [open $build/report/clock_slew_tt.txt]
foreach line [split [string trim [read $slew_list]] "\n"] {
    if {$line eq ""} continue
    # Names hold backslashes, so the line is not read as a Tcl list.
    set split [string last " " $line]
    set name [string range $line 0 [expr {$split - 1}]]
    set slew [string range $line [expr {$split + 1}] end]
    set leaf [$block findInst $name]
    if {$leaf eq "NULL"} { error "clock slew: no instance $name" }
    lappend clock_moves $leaf
    puts "clock driver to move: $name, $slew ps at TT"
}
close $slew_list

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Setup paths under the margin get faster cells, then hold paths under the
# margin slower ones where setup allows. repair_timing limited to threshold
# swaps crashed.
time_shift_paths
report_slack "routed, shift paths"
report_vt_share "routed"
puts "eco setup swaps: [setup_swaps $setup_margin]"
puts "eco hold swaps: [hold_swaps $hold_margin $setup_margin]"
report_vt_share "swapped"
report_slack "swapped"

# ----------------------------------------------------------------------------
# Slew swaps
# ----------------------------------------------------------------------------

# A pin over the slew limit gets the driver of its net one threshold step
# faster, which sharpens the edge without a new cell or wire.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc slew_swaps {{rounds 4}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_violators]
        if {![llength $pins]} break
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} { error "slew swaps: no pin $name" }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        set count 0
        dict for {name cell} $drivers {
            set target [faster [get_property $cell ref_name]]
            if {$target ne "" && [swap_cell $cell $target]} { incr count }
        }
        incr swapped $count
        puts "slew swaps round $round: [llength $pins] pins over the limit, $count drivers faster"
        if {!$count} break
    }
    return $swapped
}

puts "eco slew swaps: [slew_swaps]"
report_slack "slew swapped"

# ----------------------------------------------------------------------------
# Hold and slew cells
# ----------------------------------------------------------------------------

# scan_en stays free from here on, as in the shift mode, so the decision
# on cells counts the scan enable tree's hold and slew as sign-off reads them.
puts "slew pins over the limit with scan_en free: [llength [slew_violators]]"
report_check_types -max_slew -violators -digits 1

set hold_wns   [expr {min([worst_slack -corner ff -min], [worst_slack -corner ss -min])}]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
puts [format "before cells: hold WNS %.1f ps, %d slew and %d capacitance violations" $hold_wns $slew_count $cap_count]

# On run 18 one scan enable net in a tap file, a BUFx24 with 71 SE loads,
# routed to 5.5 kOhm, and its far SE pins read up to 475 ps at SS. Judged on
# wire load models, repair_design gave it one buffer, which left 370 ps. A
# scan enable net with an SE pin near the limit is therefore split. Its SE
# loads, sorted along the longer side of their box, go in groups of at most
# 24, each behind a BUFx12 at the group's centre.
proc split_scan_enable_nets {pins {group_size 24}} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }

    set buffers 0
    dict for {name net} $nets {
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "SE"} continue
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {!$found} { error "scan enable split: no location for [get_full_name $pin]" }
            lappend loads [list $pin $x $y]
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]

        set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
        set size   [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set start 0} {$start < [llength $loads]} {incr start $size} {
            set group [lrange $loads $start [expr {$start + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $micron)}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $micron)}]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $net \
                -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
                -buffer_name scan_enable_buffer -net_name scan_enable_split
            incr buffers
        }
        puts [format "scan enable split: %s, %d SE loads in %d groups" $name [llength $loads] $groups]
    }
    return $buffers
}

# On run 18 the reroute after the split took six pins of the scan enable
# tree, under the limit before it, to 321.1 ps at FF. Every SE pin within a
# tenth of the limit is therefore split as well.
set scan_enable_fraction 0.9
set slew_limit [sta::max_slew_check_limit]
set scan_enable_pins {}
set scan_enable_over 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/SE"]
    if {$pin eq "NULL"} { error "scan enable split: no timing pin for [$inst getName]/SE" }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} { incr scan_enable_over }
    if {$slew > $scan_enable_fraction * $slew_limit} { lappend scan_enable_pins $pin }
}
puts [format "SE pins over %.1f ps: %d, over the limit of %.1f ps: %d" \
    [expr {$scan_enable_fraction * $slew_limit}] [llength $scan_enable_pins] $slew_limit $scan_enable_over]

# A combinational cell on signal nets only, whose outputs have setup and
# hold to spare
proc movable_logic {inst {setup 60.0} {hold 20.0}} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || [get_property $pin slack_max] < $setup || [get_property $pin slack_min] < $hold} {
            return 0
        }
        incr outputs
    }
    return $outputs
}

# Cells of the database before any cell is added, by master
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# SRAM clock drivers
# ----------------------------------------------------------------------------

# On run 18 the three registers over the TT limit sat within 3 um of their
# leaf, whose net also ran 26 um north to the clock pins of two SRAMs. A
# listed driver of SRAM clock pins is therefore copied beside itself, on the
# same input net, and the copy takes the SRAM pins.
set sram_drivers {}
set other_drivers {}
foreach leaf $clock_moves {
    set drives_sram 0
    foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set drives_sram 1 }
    }
    if {$drives_sram} {
        lappend sram_drivers $leaf
    } else {
        lappend other_drivers $leaf
    }
}
set clock_moves $other_drivers

# The incremental route takes the signal layers for every net, clock nets
# too, and on run 18b put a moved leaf's net on M2 and M3 alone. These clock
# nets are therefore routed in a session of their own, on M5 to M7, where
# the tree's nets lay.
if {[llength $sram_drivers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_routing_layers -signal M5-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    set copied_nets {}
    foreach leaf $sram_drivers {
        set output [[$leaf getFirstOutput] getNet]
        set input  ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { error "SRAM clock driver: no input net on [$leaf getName]" }
        set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_sram]
        set net  [odb::dbNet_create $block [$output getName]_sram]
        if {$copy eq "NULL" || $net eq "NULL"} { error "SRAM clock driver: names of [$leaf getName] taken" }
        $net setSigType CLOCK
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $input} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $input
            }
        }
        [$copy findITerm [[[$leaf getFirstOutput] getMTerm] getName]] connect $net
        set pins 0
        foreach iterm [$output getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            $iterm disconnect
            $iterm connect $net
            incr pins
        }
        $copy setOrient [$leaf getOrient]
        $copy setLocation {*}[$leaf getLocation]
        $copy setPlacementStatus PLACED
        lappend copied_nets $input $output $net
        puts "SRAM clock driver: [$copy getName] takes $pins SRAM clock pins from [$leaf getName]"
    }

    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    set micron [$block getDbUnitsPerMicron]
    foreach leaf $sram_drivers {
        lassign [$leaf getLocation] from_x from_y
        lassign [[$block findInst [$leaf getName]_sram] getLocation] x y
        puts [format "SRAM clock driver: copy of %s placed %.2f um from it" [$leaf getName] \
            [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($micron)}]]
    }
    foreach net $copied_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
}

# ----------------------------------------------------------------------------
# Routed repair cells
# ----------------------------------------------------------------------------

# Cells are added only for a violation, since any new cell costs a detailed
# route of the whole die. The repair then works to the margin.
if {$hold_wns < 0 || $slew_count || $cap_count || [llength $scan_enable_pins] || [llength $clock_moves] || [llength $sram_drivers]} {
    # Only the new and resized cells may move. Every other cell is locked
    # for legalization and set back afterwards.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    puts "scan enable split: [split_scan_enable_nets $scan_enable_pins] buffers"

    # After the incremental route starts, repair_design judges slew on wire
    # load models. On run 17 it buffered two nets that the parasitics found
    # clean, and their reroute stalled at 1,505 markers, so it runs only
    # for a violation that the parasitics show.
    if {$slew_count > $scan_enable_over || $cap_count} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    if {$hold_wns < 0} {
        repair_timing -hold -hold_margin $hold_margin -max_utilization 70
    }

    # Clock drivers to the centre of their loads, legalized with the rest
    set micron [$block getDbUnitsPerMicron]
    set clock_move_window 4.0
    set clock_move_least  5.0
    set moved_nets {}
    foreach leaf $clock_moves {
        set output [[$leaf getFirstOutput] getNet]
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "clock move: no location for a load of [$output getName]" }
            lappend xs $x
            lappend ys $y
        }
        set master [$leaf getMaster]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
        lassign [$leaf getLocation] from_x from_y

        # A driver near the centre is left alone. On run 18 a leaf 2.4 um
        # from it was moved, and its net, routed again on M2 and M3 where it
        # had lain on M6 and M7, took the clock edge at two SRAMs to 155 ps.
        if {abs($x - $from_x) + abs($y - $from_y) < $clock_move_least * $micron} {
            puts "clock move: [$leaf getName] lies near the centre of its loads, not moved"
            continue
        }

        # The lanes are full around the centre, so the driver trades places
        # with a run of logic cells in one row, at least as wide as itself,
        # whose outputs have setup and hold to spare. They go to its old
        # place and are legalized there. Registers and clock cells stay,
        # since their clock wires are kept.
        set window [expr {round($clock_move_window * $micron)}]
        set rows [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "LOCKED"} continue
            lassign [$inst getLocation] inst_x inst_y
            if {abs($inst_y - $y) > $window || abs($inst_x - $x) > 2 * $window} continue
            dict lappend rows $inst_y [list $inst_x $inst]
        }
        set run {}
        set best 0
        dict for {row_y cells} $rows {
            set cells [lsort -integer -index 0 $cells]
            for {set first 0} {$first < [llength $cells]} {incr first} {
                set first_x [lindex $cells $first 0]
                set distance [expr {abs($first_x - $x) + abs($row_y - $y)}]
                if {$distance > $window || ([llength $run] && $distance >= $best)} continue
                set members {}
                foreach entry [lrange $cells $first end] {
                    lassign $entry inst_x inst
                    if {![movable_logic $inst]} break
                    lappend members $inst
                    if {$inst_x + [[$inst getMaster] getWidth] - $first_x >= [$master getWidth]} {
                        set run $members
                        set best $distance
                        break
                    }
                }
            }
        }
        if {![llength $run]} {
            puts "clock move: no room found for [$leaf getName]"
            continue
        }
        # The legalizer keeps a region for its members, so the driver joins
        # the region of the run and the run leaves it.
        set orient [[lindex $run 0] getOrient]
        set group  [[lindex $run 0] getGroup]
        lassign [[lindex $run 0] getLocation] x y
        if {[$leaf getGroup] ne "NULL"} { [$leaf getGroup] removeInst $leaf }
        if {$group ne "NULL"} { $group addInst $leaf }
        foreach inst $run {
            if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
            $inst setPlacementStatus PLACED
            $inst setOrient [$leaf getOrient]
            $inst setLocation $from_x $from_y
        }
        $leaf setPlacementStatus PLACED
        $leaf setOrient $orient
        $leaf setLocation $x $y
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend moved_nets [$iterm getNet] }
        }
        lappend moved_nets $output
        puts [format "clock move: %s from %.2f %.2f to %.2f %.2f um" [$leaf getName] \
            [expr {$from_x / double($micron)}] [expr {$from_y / double($micron)}] \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }

    # A resized cell can overlap its neighbours, so it is unlocked too.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend touched $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend touched $inst
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    foreach leaf $clock_moves {
        lassign [$leaf getLocation] x y
        puts [format "clock move: %s legalized at %.2f %.2f um" [$leaf getName] \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }

    # The wires of every net on a new or resized cell are taken off, so that
    # the router joins its pins afresh. Other nets keep their routes.
    set rewired [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rewired [$net getName] $net
        }
    }
    dict for {name net} $rewired {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # Rerouting only the nets near the new cells stalled on run 17, at 685
    # markers in the crowded weight file of combining lane 1. Every signal
    # net is therefore routed again on the new guides, and the clock nets
    # keep their wires, so the tree stays as it was timed.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set rewired [$net getName] $net
    }
    foreach net $moved_nets {
        dict set rewired [$net getName] $net
    }
    dict for {name net} $rewired {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco cells: [llength $touched] new or resized, [dict size $rewired] nets rerouted"

    # Without -allow_congestion the incremental route takes in every net that
    # crosses a gcell over capacity and clears its wires as well.
    global_route -end_incremental -allow_congestion
    if {![llength $touched]} {
        puts "eco route: no cell changed, no route"
    } else {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
            if {[$net getWire] eq "NULL"} { incr unrouted }
        }
        puts "eco route: $unrouted nets without wires"

        # Should a pin still lack an access point, its net loses its wires too
        # and the route starts again. The pins are read from the stage's log.
        set log_file $build/5_3_eco.log
        set handled {}
        for {set attempt 1} {1} {incr attempt} {
            if {![catch {
                detailed_route \
                    -output_drc            $out/eco_drc.rpt \
                    -drc_report_iter_step  5 \
                    -droute_end_iter       64 \
                    -verbose               1
            } message]} break
            if {![string match "*DRT-1231*" $message] || $attempt >= 4 || ![file exists $log_file]} {
                error $message
            }
            set log [open $log_file]
            set text [read $log]
            close $log
            set added 0
            foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
                if {$pin in $handled} continue
                lappend handled $pin
                set split [string last / $pin]
                set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} { error "eco route: no instance for pin $pin" }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                puts "eco route: wires of [$net getName] taken off for $pin"
                incr added
            }
            if {!$added} { error $message }
        }

        set markers [route_markers $out/eco_drc.rpt]
        puts "eco router markers: $markers"
        if {$markers} { error "$markers router markers after the eco route" }
    }
}

save_stage 5_3_eco.odb

report_insertion_delays {ss ff}
report_slack "after eco"
