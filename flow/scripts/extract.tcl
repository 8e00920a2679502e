# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database in a session of their own
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs apart from any session that saves the database.
open_stage $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
puts "wrote $build/$::env(EXTRACT_SPEF)"
