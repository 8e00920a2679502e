# ----------------------------------------------------------------------------
# clocks.tcl
# Insertion delays and slack after the clock tree
# ----------------------------------------------------------------------------

# Mean, least and greatest latency from the clock port to the registers'
# clock pins, in ps, at one corner or at the only one of a session with one.
# The port's own arrival holds the source latency, which is taken off, and
# SRAMs and clock gates are left out as the SDC's port budgets do.
proc insertion_delays {clock {corner ""}} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {$corner eq ""} { set corner [lindex [dict keys $means] 0] }
    if {![dict exists $means $corner]} { error "no propagated arrival of $clock at $corner" }
    set vertex [lindex [[sta::find_pin $clock] vertices] 0]
    set source [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
    return [lmap time [list [dict get $means $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] {
        expr {($time - $source) * 1e12}
    }]
}

proc insertion_delay {clock {corner ""}} {
    return [lindex [insertion_delays $clock $corner] 0]
}

proc report_insertion_delays {{corners {""}}} {
    foreach corner $corners {
        foreach clock {clk axil_clk} {
            set label [expr {$corner eq "" ? "ss" : $corner}]
            puts [format "insertion delay %-9s %-3s mean %6.1f ps  registers %6.1f to %6.1f ps" \
                $clock $label {*}[insertion_delays $clock $corner]]
        }
    }
}

# Setup at SS, hold at FF and hold at SS, in ps, with a label for the log.
proc report_slack {label} {
    puts [format "%-22s setup WNS %7.1f  TNS %9.1f  hold WNS %7.1f  TNS %9.1f  SS hold %7.1f" $label \
        [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [total_negative_slack -corner ff -min] \
        [worst_slack -corner ss -min]]
}
