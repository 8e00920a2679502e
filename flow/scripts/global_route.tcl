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

global_route -congestion_iterations 100

estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# Cells that the repair adds or moves are routed again by a full global
# route. The incremental mode left the same repair 30 ps worse in setup.
repair_timing -setup -setup_margin 10 -max_passes 10000 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
check_placement -verbose

global_route \
    -congestion_iterations    100 \
    -congestion_report_file   $out/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_insertion_delays {ss ff}
report_slack "global route repaired"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules and its library no diode, so
# there is nothing to repair. The check still runs and must stay clean.
if {[check_antennas -report_file $out/antenna.rpt]} {
    error "antenna violations after global routing"
}

save_stage 5_1_global_route.odb
