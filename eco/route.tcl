# ----------------------------------------------------------------------------
# route.tcl
# Route of an ECO's nets around held wiring
# ----------------------------------------------------------------------------

set step $::env(ECO_ROUTE_STEP)
if {$step ni {export held route splice repair damage check}} {
    error "ECO_ROUTE_STEP must be export, held, route, splice, repair, damage or check, not '$step'"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set out      report
file mkdir $out

proc now {} { return [clock milliseconds] }
proc minutes {start} { return [format %.1f [expr {([now] - $start) / 60000.0}]] }

proc read_technology {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
}

proc eco_read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_list {path} {
    set names {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] ne ""} { lappend names [string trim $line] }
    }
    close $channel
    if {![llength $names]} { error "the net list $path is empty" }
    return $names
}

# ----------------------------------------------------------------------------
# Shapes of every net
# ----------------------------------------------------------------------------

# One line a shape (net, layer or via, box), regular and special wiring
# alike, so that two dumps compare whatever the wiring kind. The path
# iterator skips a wire's RECT patches, so they are read from its opcodes:
# 0 is PATH (with the layer's id), 4 and 5 the X and Y of a point, 14 RECT
# with its three operands after it.
proc layer_ids {} {
    set ids [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set ids [$layer getId] [$layer getName]
    }
    return $ids
}

proc wire_patches {wire ids} {
    set patches {}
    set length [$wire length]
    set layer ""
    set x 0
    set y 0
    for {set index 0} {$index < $length} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        switch $opcode {
            0 { set layer [dict get $ids [$wire getData $index]] }
            1 - 2 - 13 { set layer "" }
            4 { set x [$wire getData $index] }
            5 { set y [$wire getData $index] }
            14 {
                if {$layer eq ""} { error "RECT after a junction in [[$wire getNet] getName]" }
                set dx1 [$wire getData $index]
                set dy1 [$wire getData [expr {$index + 1}]]
                set dx2 [$wire getData [expr {$index + 2}]]
                set dy2 [$wire getData [expr {$index + 3}]]
                lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                incr index 3
            }
        }
    }
    return $patches
}

proc shape_name {shape} {
    if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return via:[$via getName]
}

proc dump_shapes {path} {
    set ids [layer_ids]
    set channel [open $path w]
    set count 0
    set iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator getNextPath $wire_path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    puts $channel "$name [shape_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                    incr count
                }
            }
            foreach patch [wire_patches $wire $ids] {
                puts $channel "$name $patch"
                incr count
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set kind via:[$via getName]
                } else {
                    set kind [[$box getTechLayer] getName]
                }
                puts $channel "$name $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                incr count
            }
        }
    }
    close $channel
    puts "eco route: $count shapes written to $path"
}

proc route_markers {report} {
    if {![file exists $report]} { error "no marker report $report" }
    set markers 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $channel
    return $markers
}

# ----------------------------------------------------------------------------
# Export
# ----------------------------------------------------------------------------

if {$step eq "export"} {
    read_technology
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    foreach name [read_list $::env(ECO_NETS)] {
        if {[$block findNet $name] eq "NULL"} { error "eco route: no net $name in $::env(ECO_DB)" }
    }
    write_def eco.def
    dump_shapes eco_shapes.txt
    exit 0
}

# ----------------------------------------------------------------------------
# Held DEF
# ----------------------------------------------------------------------------

if {$step eq "held"} {
    read_technology
    read_def $::env(ECO_ROUTE_DEF)
    dump_shapes $::env(ECO_ROUTE_SHAPES)
    exit 0
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {$step eq "route"} {
    read_technology
    read_def held.def
    set block [ord::get_db_block]
    set names [read_list $::env(ECO_NETS)]

    # A repair route keeps its nets off the places of the checker's markers,
    # which lie against held wires that the router takes as fixed metal and
    # would pass again.
    if {[info exists ::env(ECO_ROUTE_KEEPOUT)] && $::env(ECO_ROUTE_KEEPOUT) ne ""} {
        set tech [ord::get_db_tech]
        set margin 36
        set count 0
        set channel [open $::env(ECO_ROUTE_KEEPOUT)]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] eq ""} continue
            lassign $line layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
            incr count
        }
        close $channel
        puts "eco route: $count keep-outs"
    }

    # Trial only: the router passes corners against held wires, which it
    # takes as fixed, but checks a non-default spacing against them.
    if {[info exists ::env(ECO_ROUTE_SPACING)] && $::env(ECO_ROUTE_SPACING) ne ""} {
        set spacing $::env(ECO_ROUTE_SPACING)
        create_ndr -name eco_corner -spacing "M2 $spacing M3 $spacing" -width "M2 0.018 M3 0.018"
        foreach name $names { assign_ndr -ndr eco_corner -net $name }
        puts "eco route: spacing $spacing um on M2 and M3 for [llength $names] nets"
    }

    set begin [now]
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -allow_congestion -congestion_report_file $out/eco_route_congestion.rpt
    puts "eco route: global route [minutes $begin] min"

    # The router's stock schedule reroutes every net of a tile in its first
    # three passes without a cost on markers, so markers against held wires,
    # which cannot move, clear only from the fourth pass on. Here every pass
    # carries the marker and fixed-shape costs of the repair passes. The first
    # still reroutes all listed nets along their guides, and the rest rip up
    # only nets at markers, each on tiles shifted against the last. The costs
    # never rise, so a route can stall, and the rounds of make eco_routed
    # then free the held nets in its way.
    set begin [now]
    detailed_route \
        -output_drc            $out/eco_route_drc.rpt \
        -drc_report_iter_step  1 \
        -single_step_dr \
        -verbose               1
    set shape_cost  8
    set marker_cost 32
    set offsets     {0 -2 -5 -1 -3 -4 -6}
    set iterations  $::env(ECO_ROUTE_ITERATIONS)
    for {set pass 0} {$pass < $iterations} {incr pass} {
        set offset [lindex $offsets [expr {$pass % [llength $offsets]}]]
        if {$pass == 0} {
            drt::step_dr 7 $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 1 true
        } else {
            drt::step_dr 7 $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 0 false
        }
        set remaining [drt::detailed_route_num_drvs]
        puts "eco route: pass $pass, $remaining markers, [minutes $begin] min"
        if {$remaining == 0} break
    }
    drt::step_end
    puts "eco route: detailed route [minutes $begin] min"

    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} { lappend unrouted $name }
    }
    write_def routed.def
    set markers [route_markers $out/eco_route_drc.rpt]
    puts "eco route: [llength $names] nets, [llength $unrouted] without wires, $markers router markers"
    if {[llength $unrouted]} { error "eco route: no wires on [join $unrouted {, }]" }
    if {$markers} { error "eco route: $markers router markers" }
    exit 0
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

# The routed wiring of each listed net, decoded from the scratch DEF, is
# written again with the wire encoder into the ECO database. Every other
# net keeps the wire it was read with. A damaged splice leaves out the first
# segment of each net.
proc first_segment {steps} {
    set start -1
    for {set index 0} {$index < [llength $steps]} {incr index} {
        if {[lindex $steps $index 0] ne "path"} continue
        if {$start >= 0 && $index - $start == 3} { return [list $start [expr {$index - 1}]] }
        set start $index
    }
    return {}
}

proc splice_wires {path {damaged 0}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set channel [open $path]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign $line name steps
        if {$damaged && [llength [set segment [first_segment $steps]]]} {
            set steps [lreplace $steps {*}$segment]
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: no net $name to splice" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach entry $steps {
            set arguments [lassign $entry kind]
            switch $kind {
                path {
                    lassign $arguments layer_name rule_name
                    set layer [$tech findLayer $layer_name]
                    if {$rule_name eq "-"} {
                        $encoder newPath $layer ROUTED
                    } else {
                        set rule [$block findNonDefaultRule $rule_name]
                        if {$rule eq "NULL"} { error "eco route: no rule $rule_name for $name" }
                        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
                    }
                }
                point {
                    lassign $arguments x y ext
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
                via {
                    set via [$tech findVia $arguments]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $arguments]
                        if {$via eq "NULL"} { error "eco route: no via $arguments for $name" }
                        $encoder addVia $via
                    }
                }
                rect { $encoder addRect {*}$arguments }
                default { error "eco route: unknown step $entry" }
            }
        }
        $encoder end
        incr count
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Connectivity of the spliced nets
# ----------------------------------------------------------------------------

# Each terminal, wire segment, patch and via of a net is one object, a list
# of {layer x1 y1 x2 y2}. Objects that touch on a layer are joined, and every
# terminal must end in the same group, with no wire left outside it.
proc via_objects {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    set object {}
    foreach box [$via getBoxes] {
        lappend object [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $object
}

proc net_objects {net ids} {
    set terms {}
    set objects {}
    foreach iterm [$net getITerms] {
        set object {}
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            lappend object [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terms [llength $objects]
        lappend objects $object
    }
    foreach bterm [$net getBTerms] {
        set object {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend object [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terms [llength $objects]
        lappend objects $object
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set wire_path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $wire_path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lappend objects [via_objects $shape]
                } else {
                    lappend objects [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
        }
        foreach patch [wire_patches $wire $ids] {
            lappend objects [list $patch]
        }
    }
    return [list $terms $objects]
}

proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Terminals and wire objects outside the group of the first terminal.
proc open_objects {net ids} {
    lassign [net_objects $net $ids] terms objects
    set count [llength $objects]
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    for {set first 0} {$first < $count} {incr first} {
        foreach box [lindex $objects $first] {
            lassign $box layer x1 y1 x2 y2
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                foreach other [lindex $objects $second] {
                    lassign $other other_layer u1 v1 u2 v2
                    if {$layer ne $other_layer || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
                    set parent([find_root parent $first]) [find_root parent $second]
                    break
                }
            }
        }
    }
    set root [find_root parent [lindex $terms 0]]
    set open_terms 0
    set floating 0
    for {set index 0} {$index < $count} {incr index} {
        if {[find_root parent $index] == $root} continue
        if {$index in $terms} { incr open_terms } else { incr floating }
    }
    return [list [llength $terms] $open_terms $floating]
}

proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    return $unrouted
}

if {$step eq "splice"} {
    read_technology
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set count [splice_wires eco_wires.txt]
    puts "eco route: wires of $count nets spliced"

    set unrouted [unrouted_nets]
    puts "eco route: [llength $unrouted] nets without wires"
    if {[llength $unrouted]} { error "eco route: no wires on [join [lrange $unrouted 0 9] {, }]" }

    set ids [layer_ids]
    set open_nets 0
    foreach name [read_list $::env(ECO_NETS)] {
        lassign [open_objects [$block findNet $name] $ids] terms open_terms floating
        if {$open_terms || $floating} {
            puts "eco route: $name has $open_terms of $terms terminals and $floating wire shapes off its main group"
            incr open_nets
        }
    }
    puts "eco route: $open_nets listed nets open"

    set violations [check_antennas -report_file $out/eco_route_antenna.rpt]
    puts "eco route: $violations antenna violations"

    write_db 6_2_eco_route.odb
    dump_shapes spliced_shapes.txt
    if {$open_nets} { error "eco route: $open_nets listed nets open on the spliced database" }
    if {$violations} { error "eco route: $violations antenna violations on the spliced database" }
    exit 0
}

# ----------------------------------------------------------------------------
# Checker windows
# ----------------------------------------------------------------------------

# Windows of at most 48 um around each listed net, on the spliced database
# and on the ECO database before the route. The merged boxes around the nets
# are cut into the windows, and every shape of a listed net must lie inside
# one merged box. The checker also reports what a reloaded database holds
# anyway, so only markers that the ECO database does not have, or that name
# a listed net, count against the route.
proc net_windows {names margin limit} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $names {
        set box [[$block findNet $name] getTermBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }

    # Overlapping boxes merged
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set index 0
            foreach other $result {
                lassign $other u1 v1 u2 v2
                if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
                    lset result $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
                                             [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
                    set merged 1
                    break
                }
                incr index
            }
            if {$index == [llength $result]} { lappend result $box }
        }
        set boxes $result
    }

    set windows {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set x $x1} {$x < $x2} {incr x $limit} {
            for {set y $y1} {$y < $y2} {incr y $limit} {
                lappend windows [list $x $y [expr {min($x + $limit, $x2)}] [expr {min($y + $limit, $y2)}]]
            }
        }
    }
    return [list $boxes $windows]
}

# Segments and vias of a wire that no merged box covers whole.
proc outside_windows {wire windows} {
    set outside 0
    set iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set covered 0
            foreach box $windows {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
                    set covered 1
                    break
                }
            }
            if {!$covered} { incr outside }
        }
    }
    return $outside
}

proc read_markers {report} {
    set markers {}
    set channel [open $report]
    set type ""
    set sources ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} continue
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
            lappend markers [list $type $layer $box $sources]
        }
    }
    close $channel
    return $markers
}

# The checker on the windows around the named nets, its markers merged into
# report/eco_check_LABEL.txt, one marker a line: type, layer, box, sources.
proc window_check {names label} {
    global out
    lassign [net_windows $names $::env(ECO_CHECK_MARGIN) 48000] boxes windows
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco check: no net $name" }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set outside [outside_windows $wire $boxes]
        if {$outside} { error "eco check: $outside shapes of $name lie outside the windows" }
    }
    set found [dict create]
    set index 0
    foreach box $windows {
        set begin [now]
        set report $out/eco_check_${label}_$index.rpt
        drt::check_drc -box $box -output_file $report
        set markers [read_markers $report]
        puts "eco check: $label window $index ($box) [llength $markers] markers, [minutes $begin] min"
        foreach marker $markers { dict set found $marker 1 }
        incr index
    }
    set channel [open $out/eco_check_$label.txt w]
    foreach marker [dict keys $found] { puts $channel [join $marker \t] }
    close $channel
    puts "eco check: $label [llength $windows] windows, [dict size $found] markers"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The spliced database is routed again in one session in which every net is
# regular wiring, clock nets with their non-default rules, so that the router
# checks both sides of each corner. Only the nets that the checker's markers
# name lose their wires. The router may still rip up others at its markers,
# so the shapes before and after are compared net by net.
if {$step eq "repair"} {
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set names [read_list $::env(ECO_NETS)]
    dump_shapes repair_before.txt

    # New nets have no guides in the spliced database, and the incremental
    # global route does not take up nets that only lost their wires, so the
    # global route runs whole once the freed nets have lost them.
    set begin [now]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco repair: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    set guideless [lmap name $names {
        if {[llength [[$block findNet $name] getGuides]]} continue
        set name
    }]
    if {[llength $guideless]} { error "eco repair: no guides on [join [lrange $guideless 0 9] {, }]" }
    puts "eco repair: [llength $names] nets freed, global route [minutes $begin] min"

    set begin [now]
    detailed_route \
        -output_drc            $out/eco_repair_drc.rpt \
        -drc_report_iter_step  1 \
        -droute_end_iter       $::env(ECO_ROUTE_ITERATIONS) \
        -verbose               1
    puts "eco repair: detailed route [minutes $begin] min"

    # The checker in this session, before the database is written, on
    # windows around the ECO's nets, the freed nets and the nets that the
    # router moved besides. A reloaded database is also checked, in a
    # session of its own, for the record.
    dump_shapes repair_after.txt
    set here [file dirname [file normalize [info script]]]
    puts [exec python3 $here/held_nets.py compare --nets $::env(ECO_NETS) --moved repair_moved.txt \
              repair_before.txt repair_after.txt]
    set checked [lsort -unique [concat [read_list $::env(ECO_CHECK_NETS)] $names \
                                       [split [string trim [eco_read_file repair_moved.txt]] \n]]]
    set checked [lsearch -all -inline -not -exact $checked ""]
    set channel [open repair_checked_inprocess.txt w]
    puts $channel [join $checked \n]
    close $channel
    set begin [now]
    window_check $checked repair_inprocess
    puts "eco repair: checker in the route's session, [llength $checked] nets, [minutes $begin] min"

    write_db 6_2_eco_route.odb
    set unrouted [unrouted_nets]
    set markers [route_markers $out/eco_repair_drc.rpt]
    puts "eco repair: [llength $unrouted] nets without wires, $markers router markers"
    if {[llength $unrouted]} { error "eco repair: no wires on [join [lrange $unrouted 0 9] {, }]" }
    if {$markers} { error "eco repair: $markers router markers" }
    exit 0
}

# Damaged copies, on which the held-wire check and the connectivity check
# must fail: one held net without its wire, and the listed nets spliced
# each without one segment.
if {$step eq "damage"} {
    read_technology
    read_db 6_2_eco_route.odb
    set block  [ord::get_db_block]
    set listed [read_list $::env(ECO_NETS)]
    foreach net [$block getNets] {
        if {[$net getName] in $listed || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts "eco route: wire of [$net getName] removed"
        break
    }
    dump_shapes damaged_shapes.txt

    splice_wires eco_wires.txt 1
    set ids [layer_ids]
    set open_nets 0
    foreach name $listed {
        lassign [open_objects [$block findNet $name] $ids] terms open_terms floating
        if {$open_terms || $floating} { incr open_nets }
    }
    puts "eco route: $open_nets of [llength $listed] listed nets open with one segment left out"
    if {!$open_nets} { error "eco route: the connectivity check passed the damaged nets" }
    exit 0
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$step eq "check"} {
    read_technology
    read_db $::env(ECO_CHECK_DB)
    set_routing_layers -signal M2-M7 -clock M4-M7
    window_check [read_list $::env(ECO_NETS)] $::env(ECO_CHECK_LABEL)
    exit 0
}
