# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 3_1_regions.odb
read_constraints
check_constraints

global_placement \
    -density        0.62 \
    -pad_left       0 \
    -pad_right      0 \
    -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_2_global_place.odb
