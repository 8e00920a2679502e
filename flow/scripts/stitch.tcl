# ----------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/chains.tcl

open_stage 3_4_detail_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The reset synchronizers stayed plain flops in the scan stage, so every
# SDFH flop belongs in a chain and no chain can end on a synchronizer.
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port $inst]
    if {$clock eq ""} { error "no clock port behind [$inst getName]" }
    dict lappend domains $clock $inst
}
set total 0
dict for {clock flops} $domains {
    puts "scan flops on $clock: [llength $flops]"
    incr total [llength $flops]
}

# Each clock gets chains in proportion to its flops, at least one, and clk
# takes the rest.
set shares {}
set given  0
foreach clock [lsort [dict keys $domains]] {
    if {$clock eq "clk"} continue
    set count [expr {max(1, round($chain_count * [llength [dict get $domains $clock]] / double($total)))}]
    dict set shares $clock $count
    incr given $count
}
dict set shares clk [expr {$chain_count - $given}]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Equal slices of a list sorted on one coordinate, sizes differing by one.
proc slices {items count} {
    set result {}
    set start  0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {int(round(double([llength $items]) * ($index + 1) / $count))}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Flops of a column in bands two rows high, in x within each band, snaking.
proc snake {items upward} {
    set band 1080
    set keyed {}
    foreach item $items {
        lassign [centre $item] x y
        lappend keyed [list [expr {$y / $band}] $x $item]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    if {!$upward} { set keyed [lreverse $keyed] }
    set ordered {}
    set row {}
    set current ""
    set flip 0
    foreach entry [concat $keyed [list {end 0 {}}]] {
        lassign $entry key x item
        if {$key ne $current && [llength $row]} {
            lappend ordered {*}[expr {$flip ? [lreverse $row] : $row}]
            set flip [expr {!$flip}]
            set row {}
        }
        set current $key
        if {$item ne ""} { lappend row $item }
    }
    return $ordered
}

# Each chain owns a vertical strip of its clock's flops. It climbs the west
# half of the strip and comes down the east half, so that both of its ends
# lie near the scan ports on the south edge.
set orders {}
foreach clock [lsort [dict keys $shares]] {
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lappend keyed [list [lindex [centre $inst] 0] $inst]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    foreach strip [slices $sorted [dict get $shares $clock]] {
        lassign [slices $strip 2] west east
        set order [concat [snake $west 1] [snake $east 0]]
        set x [lindex [centre [lindex $strip [expr {[llength $strip] / 2}]]] 0]
        lappend orders [list $x $clock $order]
    }
}

# Strips and port pairs are matched west to east.
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend pairs [list [expr {([port_x "scan_in\[$index\]"] + [port_x "scan_out\[$index\]"]) / 2}] $index]
}
set pairs  [lsort -integer -index 0 $pairs]
set orders [lsort -integer -index 0 $orders]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lengths {}
foreach pair $pairs entry $orders {
    set index [lindex $pair 1]
    lassign $entry x clock order
    dict lappend lengths $clock [llength $order]

    # scan_in is a new load on its port, and gets an input buffer beside
    # its pin.
    set port   [$block findBTerm "scan_in\[$index\]"]
    set box    [$port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2500}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $net

    foreach flop $order {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # scan_out was tied low in the RTL, through its output buffer. The tie
    # cell goes once the last flop drives that buffer.
    set port_driver ""
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
    }
    if {$port_driver eq "" || ![is_buffer $port_driver]} {
        error "scan_out\[$index\] has no output buffer"
    }
    set tie_net [input_net $port_driver]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
dict for {clock counts} $lengths {
    puts "chain lengths on $clock: [lsort -integer $counts]"
}

write_scan_chains [trace_scan_chains]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

# repair_design skips a net held by case analysis, which left the scan
# enable as one net of 7,500 pins. The case is lifted for the repair, so
# that net gets a buffer tree, and then set again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 4_1_stitch.odb
