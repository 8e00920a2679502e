# ----------------------------------------------------------------------------
# check_views_netlist.tcl
# Timing netlist, constraints and parasitics read back
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set views $::env(NETLIST_VIEWS)
set sdc   $::env(NETLIST_SDC)
set spef  [expr {[info exists ::env(NETLIST_SPEF)] ? $::env(NETLIST_SPEF) : ""}]

proc fail {message} {
    puts "check_views_netlist: FAIL ($message)"
    exit 1
}

foreach file [concat [list $views/lauter.v $views/$sdc] [expr {$spef eq "" ? {} : [list $views/$spef]}]] {
    if {![file exists $file]} { fail "no file $file" }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

foreach file [liberty_files SS] { read_liberty $file }
read_verilog $views/lauter.v
if {![link_design lauter]} { fail "lauter.v does not link" }

# The linker makes a black box of a cell it does not know, with a warning
# only, so every instance is looked up.
set unknown {}
set count 0
foreach inst [get_cells -hierarchical *] {
    incr count
    if {[[$inst cell] liberty_cell] eq "NULL"} { dict incr unknown [get_property $inst ref_name] }
}
if {[dict size $unknown]} { fail "cells without a Liberty view: $unknown" }
puts "check_views_netlist: $count instances, every one with a Liberty view"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
    if {![read_spef $views/$spef]} { fail "$spef was not read" }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "report_parasitic_annotation gave no counts: [string range $text 0 200]"
    }

    # A driver without a load, such as a dummy clock load, an unread input or
    # an unused SRAM bit, has no wire and nothing to annotate.
    set loaded {}
    set idle 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver] && [llength [get_ports -quiet $name]]} { set driver [sta::get_port_pin [get_ports $name]] }
        if {![llength $driver]} { fail "report_parasitic_annotation names $name, which is no pin or port" }
        set net [$driver net]
        set loads 0
        if {$net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                             [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} { lappend loaded $name } else { incr idle }
    }
    if {$idle + [llength $loaded] != $bare + $partial} {
        fail "report_parasitic_annotation counts [expr {$bare + $partial}] drivers and lists [expr {$idle + [llength $loaded]}]"
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers without full parasitics in $spef, such as [lrange $loaded 0 4]"
    }
    puts "check_views_netlist: $spef annotates every loaded driver, $idle drivers without a load"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Queries fail on an empty match from here on. Their wrapper trips the
# timer's own warnings, so every other lookup comes before.
set ::clock_tree_built 1
strict_queries
if {[catch {read_sdc $views/$sdc} message]} { fail "$sdc: $message" }
puts "check_views_netlist: $sdc read, no query empty"
