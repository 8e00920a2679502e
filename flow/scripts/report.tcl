# ----------------------------------------------------------------------------
# report.tcl
# Timing, area and layout picture of the placed design
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 3_4_detail_place.odb {SS FF}
read_constraints
estimate_parasitics -placement

set out $build/report
file mkdir $out
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out/setup_endpoints.rpt
report_checks -path_delay max -corner ss -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $out/timing.rpt.new
report_checks -path_delay max -corner ss -from [all_registers] -group_path_count 20 -format end > $out/register_endpoints.rpt
report_checks -path_delay max -corner ss -from [all_registers] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $out/register_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set setup_wns [worst_slack -corner ss -max]
set setup_tns [total_negative_slack -corner ss -max]
set hold_wns  [worst_slack -corner ff -min]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set scan 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDF* [$master getName]]} { incr scan }
}
set die [$block getDieArea]

set summary [open $out/summary.txt w]
foreach {label value} [list \
    "die (um)"            [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    "cells"               $cells \
    "cell area (um2)"     [format "%.1f" $area] \
    "scan flops"          $scan \
    "SLVT share (%)"      [format "%.1f" [expr {100.0 * $slvt / $cells}]] \
    "setup WNS SS (ps)"   [format "%.1f" $setup_wns] \
    "setup TNS SS (ps)"   [format "%.1f" $setup_tns] \
    "hold WNS FF (ps)"    [format "%.1f" $hold_wns]] {
    puts $summary [format "%-20s %s" $label $value]
}
close $summary
puts [exec cat $out/summary.txt]

file rename -force $out/timing.rpt.new $out/timing.rpt
