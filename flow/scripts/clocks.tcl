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

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The ASAP7 flavours of a cell share one layout, so a swap moves no cell and
# no wire.
proc faster {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc slower {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

# Combinational cells of a path, from the endpoint back to the launching
# register or port. The clock network ahead of it is left alone.
proc data_cells {path_end} {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[get_property $pin is_port]} break
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [$master isBlock]} break
        dict set cells [get_full_name $cell] $cell
    }
    return $cells
}

proc swap_cell {cell target} {
    set lib_cell [get_lib_cells -quiet */$target]
    if {$lib_cell eq ""} { return 0 }
    replace_cell $cell [lindex $lib_cell 0]
    return 1
}

# Every cell on a setup path under the margin at SS goes one step faster.
# A swap drops the estimated parasitics of the cell's nets, though not those
# read from SPEF, so a session on estimates passes the command that renews
# them after each round.
proc setup_swaps {margin {refresh ""} {rounds 6}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner ss -slack_max $margin \
            -group_path_count 5000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set candidates {}
        foreach path_end $ends {
            set candidates [dict merge $candidates [data_cells $path_end]]
        }
        set count 0
        dict for {name cell} $candidates {
            set target [faster [get_property $cell ref_name]]
            if {$target ne "" && [swap_cell $cell $target]} { incr count }
        }
        incr swapped $count
        if {$refresh ne ""} { {*}$refresh }
        puts [format "setup swaps round %d: %d paths under %.0f ps, %d cells faster, setup WNS %.1f ps" \
            $round [llength $ends] $margin $count [worst_slack -corner ss -max]]
        if {!$count} break
    }
    return $swapped
}

# Cells on a hold path under the margin go one step slower where the setup
# slack through them at SS keeps the setup margin. A swap that costs more is
# taken back. The parasitics must come from SPEF, since the check follows
# each swap.
proc hold_swaps {hold_margin setup_margin {rounds 4}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set count 0
        set paths 0
        set candidates {}
        foreach corner {ff ss} {
            # A later search frees the paths of the one before.
            set ends [find_timing_paths -path_delay min -corner $corner \
                -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
            incr paths [llength $ends]
            foreach path_end $ends {
                set candidates [dict merge $candidates [data_cells $path_end]]
            }
        }
        if {!$paths} break
        dict for {name cell} $candidates {
            set master [get_property $cell ref_name]
            set target [slower $master]
            if {$target eq ""} continue
            set setup_before [cell_setup_slack $cell]
            if {$setup_before < $setup_margin + 15} continue
            if {![swap_cell $cell $target]} continue
            if {[cell_setup_slack $cell] < $setup_margin} {
                swap_cell $cell $master
                continue
            }
            incr count
        }
        incr swapped $count
        puts [format "hold swaps round %d: %d paths under %.0f ps, %d cells slower, hold WNS %.1f ps FF %.1f ps SS" \
            $round $paths $hold_margin $count [worst_slack -corner ff -min] \
            [worst_slack -corner ss -min]]
        if {!$count} break
    }
    return $swapped
}

# Worst setup slack at SS through the outputs of a cell, in ps.
proc cell_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Scan paths in the functional session
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, which leaves the shift paths into
# the SI pins untimed. With scan_en free, one session times the functional
# and the shift paths for hold together, under the same uncertainty, derates
# and scan_en input delay as the shift SDC. Hold does not depend on the
# period, so the scan enable tree's hold is the shift mode's here. Its setup
# belongs to the 10 ns shift period, so it is left out of this session.
proc time_shift_paths {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

proc report_vt_share {label} {
    array set count {SL 0 L 0 R 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
        incr count($flavour)
        incr total
    }
    puts [format "%-22s threshold share SLVT %.2f%%  LVT %.2f%%  RVT %.2f%% of %d cells" $label \
        [expr {100.0 * $count(SL) / $total}] [expr {100.0 * $count(L) / $total}] \
        [expr {100.0 * $count(R) / $total}] $total]
}

# ----------------------------------------------------------------------------
# Port hold margin
# ----------------------------------------------------------------------------

# The input delays count from a register near the mean clock arrival, and the
# routed clock reached it 12 ps earlier than the global route estimate did,
# so the input paths lose more hold after routing than the others. For the
# hold repair their minimum delay is lowered by the extra margin, and set
# back to the SDC's value after it.
proc port_hold_margin {extra} {
    foreach name {core axil sample_inputs tap_inputs scan_inputs axil_inputs} {
        if {![info exists ::$name]} { error "port_hold_margin: the SDC set no $name" }
    }
    foreach {reference ports} [list $::core $::sample_inputs $::core $::tap_inputs \
                                    $::core $::scan_inputs $::axil $::axil_inputs] {
        set_input_delay {*}$reference -min [expr {-$extra}] $ports
    }
}
