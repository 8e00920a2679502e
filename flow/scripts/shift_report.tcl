# ----------------------------------------------------------------------------
# shift_report.tcl
# Routed timing of the scan shift mode
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage final.odb {SS FF}
set ::clock_tree_built 1
set sdc_file $project/constraints/lauter_shift.sdc
read_constraints
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

report_slack "routed shift"
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $build/report/routed_shift_hold.rpt
