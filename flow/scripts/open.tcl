# ----------------------------------------------------------------------------
# open.tcl
# Libraries, database and constraints for every stage
# ----------------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set project     [expr {[info exists ::env(PROJECT)] ? $::env(PROJECT) : [file normalize [file dirname [info script]]/../..]}]
set build       [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project/build/flow"}]
set sdc_file    $project/constraints/lauter_func.sdc
set vt_tags     {L R SL}
# Synthesis keeps every scan flop out of mapping. From the scan stage on,
# the rising-edge scan flops are free for sizing, since an x1 scan flop on a
# long net was the launch of the worst setup path.
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc liberty_files {corner} {
    global lib_dir vt_tags
    set files {}
    foreach vt $vt_tags {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # The platform ships two FF views of SIMPLE RVT, and the older one
            # matches the slow corner's arcs.
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
        }
    }
    lappend files $lib_dir/fakeram_256x64.lib
    return $files
}

proc read_libraries {{corners {SS}}} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    if {[llength $corners] == 1} {
        foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    } else {
        define_corners {*}[string tolower $corners]
        foreach corner $corners {
            foreach file [liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
        }
    }
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the grid
    # analysis. Values are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc open_stage {db {corners {SS}}} {
    global build dont_use
    read_libraries $corners
    read_db $build/$db
    set_parasitics
    set_dont_use $dont_use

    # The ban on *xp* cells also bars the HB delay cells, and without them
    # hold repair after the tree took 5,656 buffers, whose legalization grew
    # the wire length by 21%.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

proc save_stage {db} {
    global build
    write_db $build/$db
    puts "saved $build/$db"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries in the SDC fail on an empty match instead of warning, so a
# constraint that names nothing stops the flow.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$command] ne ""} continue
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::loose_@ {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "@ $args matches nothing"
            }
            return $found
        }]
    }
}

proc read_constraints {} {
    global sdc_file
    strict_queries
    read_sdc $sdc_file
}

# Every endpoint must be constrained and every register clocked.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

# ----------------------------------------------------------------------------
# Register files and their readers
# ----------------------------------------------------------------------------

# Hierarchy prefixes of every instance whose path holds a unit, such as
# u_tap_file_0 or lane[0].u_tap_file, each with its lane's prefix. Clock tree
# buffers carry a unit's name before an escaped slash (..._u_tap_file\/store),
# which is no level of the hierarchy, so a prefix never ends in a backslash.
proc unit_pairs {unit lane} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(.*?${unit}\[^/\\\\\]*)/" [$inst getName] -> prefix]} {
            dict set pairs $prefix [string map [list $unit $lane] $prefix]
        }
    }
    return $pairs
}

# Paths may hold escaped brackets, so prefixes are compared as plain text.
proc is_under {prefix name} {
    return [expr {[string first $prefix/ $name] == 0}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# {file_flop lane_flop} for every path from a flop under file_prefix, through
# logic only, to the D pin of a flop under lane_prefix. Registers are never
# marked as seen, because the scan chain often runs from a file bit into the
# SI pin of its own operand register, which is reached before its D pin.
proc read_paths {file_prefix lane_prefix} {
    set paths {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_under $file_prefix [$inst getName]] || ![is_register $inst]} continue
        if {[[$inst getMaster] isBlock]} continue
        set front [list $inst]
        set seen  [dict create]
        set found [dict create]
        while {[llength $front]} {
            set next {}
            foreach driver $front {
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach sink [[$output getNet] getITerms] {
                        if {![$sink isInputSignal]} continue
                        set load [$sink getInst]
                        if {[is_register $load]} {
                            if {[[$sink getMTerm] getName] eq "D" && [is_under $lane_prefix [$load getName]]} {
                                dict set found $load 1
                            }
                        } elseif {![dict exists $seen $load]} {
                            dict set seen $load 1
                            lappend next $load
                        }
                    }
                }
            }
            set front $next
        }
        foreach load [dict keys $found] {
            lappend paths [list $inst $load]
        }
    }
    return $paths
}

# The first driver of an input pin that is not a buffer or an inverter:
# {port NAME}, {inst INST} or nothing.
proc driver_through_buffers {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $name]} { return [list inst $inst] }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

proc route_markers {report} {
    if {![file exists $report]} { error "no router marker report $report" }
    set markers 0
    set drc [open $report]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $drc
    return $markers
}
