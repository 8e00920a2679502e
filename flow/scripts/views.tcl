# ----------------------------------------------------------------------------
# views.tcl
# Hand-off timing model and abstract of the block
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
open_stage final.odb [list $corner]
set views $build/views
file mkdir $views

set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef

# The chip's own drivers and clock sources replace the block's budgets. A
# driving cell would otherwise be counted into every arc of the model.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lauter_[string tolower $corner] $views/lauter_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/lauter.lef
    write_verilog $views/lauter.v
    file copy -force $build/final.spef $views/lauter.spef
    file copy -force $build/final.gds  $views/lauter.gds
    foreach sdc [glob $project/constraints/*.sdc] {
        file copy -force $sdc $views/
    }
}
