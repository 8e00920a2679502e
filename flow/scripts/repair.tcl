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

# Every port but the clocks gets a buffer of its own, so that the block
# shows one known load and one known driver at each pin. buffer_ports skips
# an input held by case analysis, so the case on scan_en is lifted for it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# Timing repair removed five input buffers in an earlier run. The net
# between each port and its buffer is kept out of every later repair, which
# then can neither remove the buffer nor put logic on the port. A
# don't-touch buffer instead stopped repair_design, where it buffered the
# loads of a net that also fed an output buffer.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr port_buffers
}
puts "port buffers kept: $port_buffers"

# The weight copy and clear enables fan out to 100 or more flops across a
# lane, and reached 430 ps of slew once routed. Such nets get a tree here.
set_max_fanout 32 [current_design]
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
