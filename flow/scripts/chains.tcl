# ----------------------------------------------------------------------------
# chains.tcl
# Scan chain tracing and the chain table
# ----------------------------------------------------------------------------

set chain_count 16

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# The clock port behind a register's clock pin, through the tree's buffers
# and inverters and through clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver] || [is_inverter $driver]} {
            set net [input_net $driver]
        } else {
            return ""
        }
    }
    return ""
}

# Scan pins and ports reached from a net through buffers and inverters only,
# each as {kind object inversions}.
proc scan_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_loads [output_net $inst] $inversions]
        } elseif {[is_inverter $inst]} {
            lappend found {*}[scan_loads [output_net $inst] [expr {$inversions + 1}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    return $found
}

# Each chain from scan_in[i] to scan_out[i] as a dict: clock, flops in shift
# order and the inversions along it. Any fork, break or mixed clock is an
# error.
proc trace_scan_chains {} {
    global chain_count
    set block  [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set net        [[$block findBTerm "scan_in\[$index\]"] getNet]
        set inversions 0
        set flops      {}
        set clocks     {}
        while 1 {
            set loads [scan_loads $net $inversions]
            if {[llength $loads] != 1} {
                error "chain $index forks or breaks after [llength $flops] flops: [llength $loads] scan loads"
            }
            lassign [lindex $loads 0] kind object inversions
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$index\]"} { error "chain $index ends on $object" }
                break
            }
            lappend flops $object
            lappend clocks [clock_port $object]
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1 || $clocks eq ""} {
            error "chain $index has clocks {$clocks}"
        }
        lappend chains [dict create clock $clocks flops $flops inversions $inversions]
    }
    return $chains
}

# One line a chain for the shift simulation, and the flops of each chain
# in shift order. After as many shift edges as a chain has flops, scan_out
# shows scan_in inverted where the parity is 1.
proc write_scan_chains {chains} {
    global build
    set table [open $build/scan_chains.txt w]
    set order [open $build/scan_chains_order.txt w]
    puts $table [format "%-6s %-13s %-14s %-9s %7s %11s %7s" chain scan_in scan_out clock length inversions parity]
    set index 0
    foreach chain $chains {
        set flops [dict get $chain flops]
        set inversions [dict get $chain inversions]
        puts $table [format "%-6d %-13s %-14s %-9s %7d %11d %7d" $index "scan_in\[$index\]" "scan_out\[$index\]" \
            [dict get $chain clock] [llength $flops] $inversions [expr {$inversions % 2}]]
        set position 0
        foreach flop $flops {
            puts $order [format "%d %d %s" $index $position [$flop getName]]
            incr position
        }
        incr index
    }
    close $table
    close $order
    puts [exec cat $build/scan_chains.txt]
}
