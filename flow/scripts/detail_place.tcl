# ----------------------------------------------------------------------------
# detail_place.tcl
# Legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 3_3_repair.odb
read_constraints

# ----------------------------------------------------------------------------
# Operand registers
# ----------------------------------------------------------------------------

# Each operand register moves to the middle of the box around the file bits
# that feed it, so no read path spans more than half that box. Legalization
# below then moves it by a few sites at most.
set block [ord::get_db_block]
set pairs [dict merge [unit_pairs u_tap_file u_recursion_lane] [unit_pairs u_weight_file u_combining_lane]]
set moved 0
dict for {file lane} $pairs {
    set sources {}
    foreach path [read_paths $file $lane] {
        dict lappend sources [lindex $path 1] [lindex $path 0]
    }
    dict for {operand bits} $sources {
        set xs {}
        set ys {}
        foreach bit $bits {
            set box [$bit getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set master [$operand getMaster]
        $operand setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $operand setPlacementStatus PLACED
        incr moved
    }
}
puts "operand registers centred: $moved"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_4_detail_place.odb
