# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 5_2_detail_route.odb {SS FF}
set out $build/report
file mkdir $out
set block [ord::get_db_block]

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 8}]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

proc read_routed_parasitics {spef} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$spef
    read_spef -corner ss $build/$spef
    read_spef -corner ff $build/$spef
}

set ::clock_tree_built 1
read_constraints
read_routed_parasitics 5_2_detail_route.spef
report_insertion_delays {ss ff}
report_slack "routed"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each instance's master, place and nets, so that the nets whose pins move
# or change can be found after the repair.
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Scan flops may be resized from here on. Synthesis and placement keep them
# out only so that no plain flop is mapped to one.
unset_dont_use [get_lib_cells */SDFH*]

set before [snapshot]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

repair_design -max_utilization 70
repair_timing -setup -setup_margin $setup_margin -max_passes 10000 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70

# Only new and resized cells move in legalization.
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set after   [snapshot]
set changed {}
set cells   {added 0 removed 0 changed 0}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        dict incr cells added
        foreach net [lindex $entry 3] { dict set changed $net 1 }
    } elseif {[lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2] || [lindex [dict get $before $name] 3] ne [lindex $entry 3]} {
        dict incr cells changed
        foreach net [concat [lindex $entry 3] [lindex [dict get $before $name] 3]] { dict set changed $net 1 }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        dict incr cells removed
        foreach net [lindex $entry 3] { dict set changed $net 1 }
    }
}

# Nets that kept router markers are routed again as well.
set marked 0
set report [open $out/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {![string match "*srcs:*" $line]} continue
    foreach token [regexp -all -inline {net:\S+} $line] {
        set name [string range $token 4 end]
        if {[$block findNet $name] eq "NULL"} { set name [string map {\\/ /} $name] }
        if {[$block findNet $name] eq "NULL"} { error "router marker on unknown net $token" }
        dict set changed $name 1
        incr marked
    }
}
close $report
puts "router markers name $marked nets"

set destroyed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco cells: [dict get $cells added] added, [dict get $cells removed] removed, [dict get $cells changed] changed;\
      wires removed from $destroyed of [dict size $changed] nets"

global_connect
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc            $out/eco_drc.rpt \
    -drc_report_iter_step  5 \
    -droute_end_iter       12 \
    -verbose               1

if {[check_antennas -report_file $out/eco_antenna.rpt]} {
    error "antenna violations after the ECO"
}

save_stage 5_3_eco.odb

read_routed_parasitics 5_3_eco.spef
report_insertion_delays {ss ff}
report_slack "after eco"
