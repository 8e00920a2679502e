# ----------------------------------------------------------------------------
# route_shift.tcl
# Worst endpoints with clock and data delays
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clocks.tcl

open_stage $::env(SHIFT_DB) {SS FF}
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SHIFT_SPEF)]} {
    read_spef -corner ss $::env(SHIFT_SPEF)
    read_spef -corner ff $::env(SHIFT_SPEF)
} else {
    estimate_parasitics -global_routing
}
report_slack [file rootname $::env(SHIFT_DB)]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One line an endpoint: check, corner, endpoint, startpoint, slack, launch
# clock arrival, capture clock latency and data delay, in ps. PathEnd
# methods give seconds.
set out [open $::env(SHIFT_OUT) w]
foreach {check corner} {max ss min ff min ss max ff} {
    foreach path_end [find_timing_paths -path_delay $check -corner $corner -sort_by_slack \
                          -group_path_count 200 -endpoint_path_count 1] {
        set path   [$path_end path]
        set pins   [$path pins]
        set launch [[$path start_path] arrival]
        puts $out [format "%s %s %s %s %.2f %.2f %.2f %.2f" $check $corner \
            [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] \
            [expr {[$path_end slack] * 1e12}] [expr {$launch * 1e12}] \
            [expr {[$path_end target_clk_delay] * 1e12}] \
            [expr {([$path_end data_arrival_time] - $launch) * 1e12}]]
    }
}
close $out
