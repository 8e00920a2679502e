# ----------------------------------------------------------------------------
# final.tcl
# Final ECO database, netlist, chains and routed timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/clocks.tcl
source [file dirname [info script]]/../flow/scripts/chains.tcl

# Extraction reorders the wire of every net, which leaves its shapes as they
# are but makes each net read as rerouted against the release. The first
# session therefore extracts and chooses the swaps, and the second applies
# them to the routed database as it was saved and reads the parasitics back.
set step $::env(ECO_FINAL_STEP)
if {$step ni {swaps final}} { error "ECO_FINAL_STEP must be swaps or final, not '$step'" }

open_stage route/6_2_eco_route.odb {SS FF}
set block [ord::get_db_block]
set out   $build/report
file mkdir $out
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Swaps on the extracted routes
# ----------------------------------------------------------------------------

# New cells on a setup path under the margin go one step faster. The
# flavours share one layout, so no cell or wire moves, and release cells
# keep their masters.
if {$step eq "swaps"} {
    check_placement -verbose
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            puts "net without wires: [$net getName]"
            incr unrouted
        }
    }
    if {$unrouted} { error "$unrouted nets without wires in the routed ECO database" }

    read_constraints
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/final.spef
    read_spef -corner ss $build/final.spef
    read_spef -corner ff $build/final.spef
    report_slack "eco routed"

    set added [dict create]
    set channel [open $out/eco_cells_added.txt]
    while {[gets $channel name] >= 0} { dict set added $name 1 }
    close $channel

    set swaps [open $out/eco_swaps.txt w]
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
        set candidates [dict create]
        set ends [find_timing_paths -path_delay max -corner ss -slack_max 10 -group_path_count 5000 -endpoint_path_count 1]
        foreach path_end $ends {
            dict for {name cell} [data_cells $path_end] {
                set inst [sta::sta_to_db_inst $cell]
                if {[dict exists $added [$inst getName]]} { dict set candidates [$inst getName] $cell }
            }
        }
        set count 0
        dict for {name cell} $candidates {
            set target [faster [get_property $cell ref_name]]
            if {$target ne "" && [swap_cell $cell $target]} {
                puts $swaps "$name\t$target"
                incr count
            }
        }
        incr swapped $count
        puts [format "new cell swaps round %d: %d paths under 10 ps, %d new cells faster" $round [llength $ends] $count]
        if {!$count} break
    }
    close $swaps
    puts "new cells made faster: $swapped"
    report_slack "eco swapped"
    exit 0
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

set channel [open $out/eco_swaps.txt]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name to swap" }
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "faster: $name to $target"
}
close $channel

# The chains are traced on the ECO netlist, new flops included, and their
# table is written for the scan shift simulation.
write_scan_chains [trace_scan_chains]
save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

read_constraints
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_slack "eco final"
report_insertion_delays {ss ff}
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $out/routed_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $out/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt
