# ----------------------------------------------------------------------------
# margin.tcl
# Setup slack of every endpoint at SS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set dump $::env(MARGIN_OUT)
set endpoint_file [expr {[info exists ::env(MARGIN_PATHS)] ? $::env(MARGIN_PATHS) : ""}]
if {$endpoint_file ne "" && ![file readable $endpoint_file]} { error "no endpoint list $endpoint_file" }

open_stage final.odb {SS}
set ::clock_tree_built 1

# As at sign-off, the SDC picks its reference registers on parasitics, and
# the SPEF is read again after it, since a later set_load does not reach a
# net's reduced model otherwise.
read_spef $build/final.spef
read_constraints
read_spef $build/final.spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps
report_worst_slack -max

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# The update above comes first, or the endpoints still hold the scan enable
# pins that the case analysis leaves constant.
set rows {}
foreach pin [sta::endpoints] {
    lappend rows [list [get_full_name $pin] [get_property $pin slack_max]]
}
set out [open $dump w]
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
puts $out "# [llength $rows] endpoints"
close $out
puts "endpoints: [llength $rows] in $dump"

if {$endpoint_file eq ""} { exit 0 }

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

proc net_name {pin} {
    set net [$pin net]
    return [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
}

# Listed endpoints
set channel [open $endpoint_file]
set names {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $channel

set pins {}
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} { lappend pins $pin }
}

# One search for all of them, since each search frees the paths of the one
# before. An endpoint in two path groups keeps its worse path.
set worst [dict create]
if {[llength $pins]} {
    foreach end [find_timing_paths -path_delay max -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }
}

# One record an endpoint, fields apart by tabs, times in ps:
#   endpoint PIN SLACK ARRIVAL REQUIRED SETUP    setup time, or output delay at a port
#   launch   PIN LATENCY     register clock pin, or input port and its arrival
#   capture  PIN LATENCY     or - - without a capture clock
#   clock    launch|capture PIN NET     clock network, from the clock port
#   data     PIN NET         from the launch to the endpoint
#   end
# or one line "absent NAME" or "unconstrained NAME".
set out [open $dump.paths w]
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts $out "absent\t$name"
        continue
    }
    set name [get_full_name $pin]
    if {![dict exists $worst $name]} {
        puts $out "unconstrained\t$name"
        continue
    }
    set end [dict get $worst $name]
    set path [$end path]
    set start [$path start_path]
    puts $out [join [list endpoint $name [ps [$end slack]] [ps [$end data_arrival_time]] \
        [ps [$end data_required_time]] [ps [$end margin]]] \t]

    # Launch
    set chain [lreverse [$path pins]]
    set at [lsearch -exact [lmap item $chain { get_full_name $item }] [get_full_name [$start pin]]]
    if {$at > 0} {
        set clock_pin [lindex $chain $at-1]
        set vertex [lindex [$clock_pin vertices] 0]
        set clock [get_name [get_property $end startpoint_clock]]
        set latency -
        dict for {key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
            if {[lindex $key 0] eq $clock} { set latency [ps $time] }
        }
        puts $out "launch\t[get_full_name $clock_pin]\t$latency"
    } else {
        puts $out "launch\t[get_full_name [$start pin]]\t[ps [$start arrival]]"
    }

    # Capture
    set capture [$end target_clk_path]
    if {$capture eq "NULL"} {
        puts $out "capture\t-\t-"
    } else {
        puts $out "capture\t[get_full_name [$capture pin]]\t[ps [$capture arrival]]"
    }

    # Clock networks
    foreach item [lrange $chain 0 $at-1] {
        puts $out "clock\tlaunch\t[get_full_name $item]\t[net_name $item]"
    }
    if {$capture ne "NULL"} {
        foreach item [lreverse [$capture pins]] {
            puts $out "clock\tcapture\t[get_full_name $item]\t[net_name $item]"
        }
    }

    # Data path
    foreach item [lrange $chain $at end] {
        puts $out "data\t[get_full_name $item]\t[net_name $item]"
    }
    puts $out end
}
puts $out "# [llength $names] paths"
close $out
puts "paths: [dict size $worst] of [llength $names] listed endpoints in $dump.paths"
