# ----------------------------------------------------------------------------
# repair.tcl
# Electrical and setup repair after global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 3_2_global_place.odb
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical rules
# ----------------------------------------------------------------------------

# Synthesis buffered the inputs. Outputs get a buffer of their own, so that
# no port is driven straight from a flop or a shared net.
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 10000 -max_utilization 70

# Setup repair can leave slew behind on the nets it reshaped.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_3_repair.odb
