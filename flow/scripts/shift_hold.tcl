# ----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair of the scan shift mode
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 4_3_cts_repair.odb {SS FF}
set_wire_rc -clock -layer M5

# The functional SDC holds scan_en at 0, so the scan enable tree and the
# shift-only paths get their hold repair here, with scan_en free.
set ::clock_tree_built 1
set sdc_file $project/constraints/lauter_shift.sdc
read_constraints
estimate_parasitics -placement
report_slack "shift before repair"

repair_timing -hold -hold_margin 10 -max_utilization 70

# Only the new and resized cells are placed. A full legalization after the
# hold repair moved cells by 43,000 um in all and grew the wire length by 21%.
detailed_placement -incremental
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "shift after repair"

save_stage 4_4_shift_hold.odb
