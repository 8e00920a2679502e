# ----------------------------------------------------------------------------
# check_views_ports.tcl
# Port slacks of the flat block or the model test top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set design [expr {[info exists ::env(PORTS_DESIGN)] ? $::env(PORTS_DESIGN) : ""}]
set corner $::env(PORTS_CORNER)
set out    $::env(PORTS_OUT)

proc fail {message} {
    puts "check_views_ports: FAIL ($message)"
    exit 1
}

proc need {file} {
    if {![file exists $file]} { fail "no file $file" }
    return $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
strict_queries
if {$design eq "flat"} {
    set views $::env(PORTS_VIEWS)
    read_libraries [list $corner]
    read_verilog [need $views/lauter.v]
    link_design lauter
    # The SDC picks its reference registers on parasitics, as at sign-off.
    read_spef [need $views/lauter.spef]
    read_sdc [need $views/lauter_func.sdc]
    read_spef $views/lauter.spef
} elseif {$design eq "top"} {
    foreach file [liberty_files $corner] { read_liberty $file }
    read_liberty [need $::env(PORTS_REFERENCE)]
    read_liberty [need $::env(PORTS_MODEL)]
    read_verilog [need $::env(PORTS_TOP)]
    link_design lauter_top
    read_sdc [need $::env(PORTS_SDC)]

    # Each reference cell's delay is the late arrival of the flat block's
    # reference register, and instance derates make its output arrive early
    # and late as that register does, over the port's own driver.
    sta::worst_slack_cmd max
    foreach {port early late} $::env(PORTS_REFERENCES) {
        set driven [get_pins u_reference_$port/A]
        set cell [get_cells u_reference_$port]
        set_timing_derate -cell_delay -early [expr {($early - [get_property $driven arrival_min_rise]) / $late}] $cell
        set_timing_derate -cell_delay -late  [expr {($late - [get_property $driven arrival_max_rise]) / $late}] $cell
        set pin [get_pins u_reference_$port/Y]
        foreach side {min max} target [list $early $late] {
            set arrival [get_property $pin arrival_${side}_rise]
            if {abs($arrival - $target) > 0.01} { fail "reference of $port arrives $side at $arrival ps, not $target ps" }
        }
    }
} else {
    fail "PORTS_DESIGN is '$design', not flat or top"
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc worst {side args} {
    set found ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$found eq "" || $slack < $found} { set found $slack }
    }
    return $found
}

proc arrival {side port} {
    set found ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -to $port] {
        set time [sta::time_sta_ui [$end data_arrival_time]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    return $found
}

# The SDC's port budgets count from the registers that its own calls of
# at_mean_arrival picked. Their arrivals place the test top's budgets.
set rows {}
if {$design eq "flat"} {
    set channel [open $views/lauter_func.sdc]
    set text [read $channel]
    close $channel
    foreach {-> variable clock} [regexp -all -inline -line {^set (\w+) +\[at_mean_arrival (\w+)\]} $text] {
        set words [expr {[info exists ::$variable] ? [set ::$variable] : ""}]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { fail "the SDC's $variable names no reference register of $clock" }
        set pin [lindex $words $at+1]
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        lappend rows [list reference $port [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    if {[llength $rows] != [llength [all_clocks]]} { fail "the SDC refers [llength $rows] of [llength [all_clocks]] clocks to a register" }
}
foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    set name [get_full_name $port]
    lappend rows [list input $name [worst max -from $port] [worst min -from $port] ""]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    lappend rows [list output $name [worst max -to $port] [worst min -to $port] ""]
}

# A model holds one clock-to-output delay, the late one. The nominal spread
# of arrivals at each output, without the source latency window, bounds
# how much its hold check gains by it.
if {$design eq "flat"} {
    unset_timing_derate
    set_clock_latency -source 0 [all_clocks]
    set spread {}
    foreach port [all_outputs] {
        set late  [arrival max $port]
        set early [arrival min $port]
        if {$late ne "" && $early ne ""} { dict set spread [get_full_name $port] [expr {$late - $early}] }
    }
    set rows [lmap row $rows {
        set name [lindex $row 1]
        if {[lindex $row 0] eq "output" && [dict exists $spread $name]} { lset row 4 [dict get $spread $name] }
        set row
    }]
}

set channel [open $out w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "check_views_ports: $design $corner, [llength $rows] ports in $out"
