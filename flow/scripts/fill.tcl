# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells, final database and routed timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/chains.tcl

open_stage 5_3_eco.odb {SS FF}
set out $build/report
file mkdir $out

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The filler placer matches the threshold implant of each gap's neighbours,
# so every flavour needs its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The chains are traced once more on the final netlist, through every
# buffer that repair added, and their table is written again.
write_scan_chains [trace_scan_chains]

save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the saved database.
# The SPEF is read for each corner, as sign-off does.
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

report_insertion_delays {ss ff}
report_slack "routed"
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $out/routed_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $out/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt

set markers 0
set drc [open $out/route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type*" $line]} { incr markers }
}
close $drc
puts "router markers: $markers"
