# ----------------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair on the built trees
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 4_2_cts.odb {SS FF}
set_wire_rc -clock -layer M5

# The SDC measures the port budgets from the registers' mean clock arrival
# once the tree is built, so it is read again now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_insertion_delays {ss ff}
report_slack "before repair"

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -max_passes 10000 -max_utilization 70
estimate_parasitics -placement
report_slack "after setup repair"

# ----------------------------------------------------------------------------
# Hold at FF and SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_utilization 70

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the new and resized cells are placed. A full legalization after the
# hold repair moved cells by 43,000 um in all and grew the wire length by 21%.
detailed_placement -incremental
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "after repair"

save_stage 4_3_cts_repair.odb
