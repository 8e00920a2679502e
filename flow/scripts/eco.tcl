# ----------------------------------------------------------------------------
# eco.tcl
# Threshold swaps for setup on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage 5_2_detail_route.odb {SS FF}
set out $build/report
file mkdir $out
set block [ord::get_db_block]

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The parasitics come from extract.tcl, run before this stage, because
# extraction drops the router's patches from the database that is saved
# here. Threshold swaps change no wire, so they stay valid.
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $build/5_2_detail_route.spef
read_spef -corner ff $build/5_2_detail_route.spef
report_insertion_delays {ss ff}
report_slack "routed"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Only threshold swaps, one step faster (RVT to LVT, LVT to SLVT) on the data
# cells of every path under the margin. The ASAP7 flavours of a cell share
# one layout, so the wires stay as routed and only the GDS changes. Repair
# that adds or moves cells needs routing again, and the incremental detailed
# route of 460 hold buffers here rose past 745,000 markers in its first
# iteration. repair_timing limited to threshold swaps crashed.
proc faster {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc data_cells {path_end} {
    set cells {}
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} break
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [$master isBlock]} break
        dict set cells [get_full_name $cell] $cell
    }
    return $cells
}

set swapped 0
for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set candidates {}
    foreach path_end $ends {
        set candidates [dict merge $candidates [data_cells $path_end]]
    }
    set count 0
    dict for {name cell} $candidates {
        set target [faster [get_property $cell ref_name]]
        if {$target eq ""} continue
        set lib_cell [get_lib_cells -quiet */$target]
        if {$lib_cell eq ""} continue
        replace_cell $cell [lindex $lib_cell 0]
        incr count
    }
    incr swapped $count
    puts [format "round %d: %d paths under %.0f ps, %d threshold swaps, setup WNS %.1f ps" $round [llength $ends] \
        $setup_margin $count [worst_slack -corner ss -max]]
    if {!$count} break
}
puts "eco threshold swaps: $swapped"

save_stage 5_3_eco.odb

report_insertion_delays {ss ff}
report_slack "after eco"
