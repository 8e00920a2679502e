# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing, repair on the routes and antenna check
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 4_4_shift_hold.odb {SS FF}
set ::clock_tree_built 1
read_constraints

set out $build/report
file mkdir $out

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Long nets on M2 and M3, with twice the resistance of M4 and M5, made the
# worst setup paths. Critical nets are given the less resistive layers.
global_route -congestion_iterations 100 -resistance_aware

estimate_parasitics -global_routing
report_slack "global route"

# From these routes to the extracted ones, run 11's 50 worst endpoints lost
# 6.7 ps of setup on average (standard deviation 13.5 ps) and 3.6 ps of hold
# at FF (3.6 ps), input ports up to 24.2 ps. The margins are the mean and two
# deviations for setup and three for hold, and ports get 15 ps more.
set setup_margin 35
set hold_margin  15
report_vt_share "global route"

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# The incremental legalization leaves the repair's new cells as created,
# unflipped in flipped rows, so that their rails meet the wrong supply
# (30 cells in one run). Each is turned to its row's orientation.
proc turn_to_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] { dict set rows [lindex [$row getOrigin] 1] [$row getOrient] }
    set turned 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set location [$inst getLocation]
        set y [lindex $location 1]
        if {![dict exists $rows $y]} continue
        set wanted [dict get $rows $y]
        set orient [$inst getOrient]
        if {$wanted eq "R0" && $orient in {R0 MY} || $wanted eq "MX" && $orient in {MX R180}} continue
        # The turn keeps the origin, so the cell is put back on its site.
        $inst setOrient [expr {$wanted eq "MX" ? "MX" : "R0"}]
        $inst setLocation {*}$location
        incr turned
    }
    puts "cells turned to their row's orientation: $turned"
}

# Only the nets that the repair touches are routed again. A full second
# global route in an earlier run took setup from +10.3 to -55.3 ps and hold
# from +5.0 to -10.4 ps, because it threw away the routes that the repair
# had been judged on.
global_route -start_incremental

# Routed nets are longer than placed ones, and the enable and operand nets of
# the lanes broke the slew limit after routing.
repair_design -slew_margin 20 -cap_margin 20

# Threshold swaps of our own here left the estimator inconsistent, and the
# repair that followed stopped with EST-0104. repair_timing swaps thresholds
# itself.
repair_timing -setup -setup_margin $setup_margin -max_passes 10000 -max_utilization 70
report_slack "setup repaired"
report_vt_share "setup repaired"

# Hold is repaired in both modes at once, and the input ports get 15 ps
# more margin than the rest.
time_shift_paths
port_hold_margin 15
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
port_hold_margin 0
report_vt_share "hold repaired"

# The timing repairs left 62 pins over the slew limit in one run, behind a
# BUFx2 that drove 51 loads, so the design rules are repaired once more.
repair_design -slew_margin 20 -cap_margin 20

# A full legalization here moved cells by 12,700 um in all, and 24,800 nets
# were routed again. Only the new and resized cells are placed.
detailed_placement -incremental

turn_to_rows
check_placement -verbose

# The incremental route can leave a few gcells of M2 over capacity where
# repair cells landed among dense pins (9 in one run, with 100 congestion
# iterations or without). They are reported and left to the detailed router.
global_route -end_incremental \
    -allow_congestion \
    -congestion_report_file $out/congestion.rpt \
    -verbose

estimate_parasitics -global_routing

# Nets rerouted at the end of the incremental route can come out longer than
# the repair judged them: 22 SE pins of the scan enable tree read 327 ps in
# one run. Slew is repaired again on the final routes while any pin is over.
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count]} {incr round} {
    puts "slew round $round: [sta::max_slew_violation_count] pins over the limit"
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 20
    detailed_placement -incremental
    turn_to_rows
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
report_insertion_delays {ss ff}
report_slack "global route repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules and its library no diode, so
# there is nothing to repair. The check still runs and must stay clean.
if {[check_antennas -report_file $out/antenna.rpt]} {
    error "antenna violations after global routing"
}

save_stage 5_1_global_route.odb
