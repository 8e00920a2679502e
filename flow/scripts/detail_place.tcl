# ----------------------------------------------------------------------------
# detail_place.tcl
# Legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 3_3_repair.odb
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_4_detail_place.odb
