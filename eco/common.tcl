# ----------------------------------------------------------------------------
# common.tcl
# Cell estimates and release snapshot for the ECO stages
# ----------------------------------------------------------------------------

set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "$project/build/flow"}]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Location estimates
# ----------------------------------------------------------------------------

# Clock, scan and power pins say nothing about where a cell belongs, nor do
# nets of more than 64 pins that the cell does not drive, so they are left
# out of its centroid. A new register stands by the logic of its D input,
# since its output is meant to carry the value across the die for a cycle.
proc estimate_pins {inst} {
    set pins {}
    set register [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {$register && [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] + [$net getBTermCount] > 64 && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {CLK SE SI}} continue
            lappend pins [list inst [$other getInst]]
        }
        foreach bterm [$net getBTerms] { lappend pins [list port $bterm] }
    }
    return $pins
}

# Centroid of the connected cells and ports of each cell in the list, in
# database units. Cells whose neighbours are all new as well take the
# estimates of those neighbours, in as many passes as needed.
proc estimate_locations {insts} {
    set pending [dict create]
    foreach inst $insts { dict set pending $inst 1 }
    set found [dict create]
    for {set pass 0} {[dict size $pending] && $pass < 20} {incr pass} {
        set resolved [dict create]
        dict for {inst -} $pending {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach pin [estimate_pins $inst] {
                lassign $pin kind object
                if {$kind eq "port"} {
                    lassign [box_centre [$object getBBox]] x y
                } elseif {[dict exists $found $object]} {
                    lassign [dict get $found $object] x y
                } elseif {![dict exists $pending $object] && [$object getPlacementStatus] ne "NONE"} {
                    lassign [box_centre [$object getBBox]] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            if {$count} { dict set resolved $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
        if {![dict size $resolved]} break
        dict for {inst location} $resolved {
            dict set found $inst $location
            dict unset pending $inst
        }
    }
    if {[dict size $pending]} {
        error "no location estimate for [lmap inst [dict keys $pending] {$inst getName}]"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Release snapshot
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port:[$bterm getName]" }
    return [lsort $pins]
}

# Every cell but the fill with its master and place, and every signal net
# with its pins, one a line.
proc write_snapshot {cells_file nets_file} {
    set block [ord::get_db_block]
    set out [open $cells_file w]
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $out
    set out [open $nets_file w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $out [join [list [$net getName] {*}[net_pins $net]] \t]
    }
    close $out
}

proc read_snapshot_cells {cells_file} {
    set cells [dict create]
    set in [open $cells_file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $in
    return $cells
}

proc read_snapshot_nets {nets_file} {
    set nets [dict create]
    set in [open $nets_file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set nets [lindex $fields 0] [lrange $fields 1 end]
    }
    close $in
    return $nets
}

# ----------------------------------------------------------------------------
# Held wires over new cells
# ----------------------------------------------------------------------------

# Metal of a cell on the given layers, each box {layer x1 y1 x2 y2 net}:
# signal pins with their nets, obstructions with none.
proc cell_metal {inst layers} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ni $layers} continue
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
        }
    }
    # Obstructions in the master's frame, flipped by the orientation and
    # moved to the cell's lower left corner
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        switch $orient {
            R0   { }
            MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
            MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
            R180 {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            default { error "[$inst getName]: orientation $orient not handled" }
        }
        lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] ""]
    }
    return $boxes
}

# Wire shapes of a net on the given layers, {layer x1 y1 x2 y2} each:
# segments, the via layers' pads and the RECT patches. The path iterator
# skips patches, so they are read from the wire's opcodes (0 is PATH with
# the layer's id, 4 and 5 a point's X and Y, 14 RECT with three operands
# after it).
proc wire_metal {wire layers} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set name [[$shape getTechLayer] getName]
                if {$name in $layers} { lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set name [[$box getTechLayer] getName]
                if {$name ni $layers} continue
                lappend boxes [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    set tech_layers [dict create]
    foreach layer [[ord::get_db_tech] getLayers] { dict set tech_layers [$layer getId] [$layer getName] }
    set layer ""
    set x 0
    set y 0
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        switch [expr {[$wire getOpcode $index] & 0x1f}] {
            0 { set layer [dict get $tech_layers [$wire getData $index]] }
            1 - 2 - 13 { set layer "" }
            4 { set x [$wire getData $index] }
            5 { set y [$wire getData $index] }
            14 {
                if {$layer in $layers} {
                    lappend boxes [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                                               [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
                }
                incr index 3
            }
        }
    }
    return $boxes
}

# Nets outside the skip list whose wires on M1 or M2 come within the
# spacing margin of another net's pin or an obstruction of the given cells.
# The router sees such a release wire only as a fixed shape against a fixed
# pin, which it neither reports nor repairs, so the net must be routed again.
proc nets_over_cells {insts skip margin} {
    set layers {M1 M2}
    set step 2000
    set buckets [dict create]
    foreach inst $insts {
        foreach box [cell_metal $inst $layers] {
            lassign $box layer x1 y1 x2 y2 owner
            set grown [list $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] $owner]
            for {set bx [expr {($x1 - $margin) / $step}]} {$bx <= ($x2 + $margin) / $step} {incr bx} {
                for {set by [expr {($y1 - $margin) / $step}]} {$by <= ($y2 + $margin) / $step} {incr by} {
                    dict lappend buckets $bx,$by $grown
                }
            }
        }
    }
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $skip $name] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        foreach box [wire_metal $wire $layers] {
            lassign $box layer x1 y1 x2 y2
            for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step && !$hit} {incr bx} {
                for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step && !$hit} {incr by} {
                    if {![dict exists $buckets $bx,$by]} continue
                    foreach other [dict get $buckets $bx,$by] {
                        lassign $other other_layer u1 v1 u2 v2 owner
                        if {$owner eq $name || $layer ne $other_layer} continue
                        if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} break
        }
        if {$hit} { lappend found $name }
    }
    return $found
}
