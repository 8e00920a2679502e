# ----------------------------------------------------------------------------
# clock_spread.tcl
# Spread of the clk tree's register arrivals and leaf inputs
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/clocks.tcl
source [file dirname [info script]]/../flow/scripts/chains.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "4_2_cts.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
# Plan, section 2.1
set limit    29.9

proc fail {message} {
    puts "clock_spread: FAIL ($message)"
    exit 1
}

if {![file exists $build/$database]} { fail "no database $build/$database" }
open_stage $database {SS}
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
    if {![file exists $build/$spef]} { fail "no parasitics $build/$spef" }
    read_spef $build/$spef
} else {
    # The tree stage's estimate: clock wires as on M5, where they run.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

if {[catch { lassign [insertion_delays clk] mean early late } message]} { fail $message }
if {$mean < 50.0} { fail [format "no built tree: mean %.1f ps" $mean] }
set source_vertex [lindex [[sta::find_pin clk] vertices] 0]
set source_times [dict get [::clock_arrival::at_vertex $source_vertex rise] clk]
set corner [lindex [dict keys $source_times] 0]
set source [dict get $source_times $corner]

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# A leaf is a buffer whose output drives a register's clock pin (a clock
# gate is no register here). Its kind
# says whether a clock gate lies between it and the port, and how many
# registers it drives.
proc gated {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {![is_buffer $driver]} { return 1 }
        set net [input_net $driver]
    }
    return 0
}

set rows {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} { incr registers }
    }
    if {!$registers} continue
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    set pin [sta::find_pin $input]
    if {$pin eq "NULL"} { fail "no timing pin $input" }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} continue
    set time [expr {([dict get $arrivals clk $corner] - $source) * 1e12}]
    set kind [expr {[gated $inst] ? "gated" : "free"}]
    append kind [expr {$registers == 1 ? ", 1 register" : ", 2 or more"}]
    lappend rows [list $time $kind [$inst getName]]
}
if {![llength $rows]} { fail "no clk leaf found" }

set times [lmap row $rows { lindex $row 0 }]
puts [format "clk registers at SS: mean %.1f ps, %.1f to %.1f ps (%+.1f / %+.1f from the mean)" \
    $mean $early $late [expr {$early - $mean}] [expr {$late - $mean}]]
puts [format "clk leaf inputs at SS: %d leaves, %.1f to %.1f ps" [llength $rows] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
set kinds [dict create]
foreach row $rows { dict lappend kinds [lindex $row 1] [lindex $row 0] }
foreach kind [lsort [dict keys $kinds]] {
    set values [dict get $kinds $kind]
    puts [format "  %-22s %4d leaves, inputs %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 2] { puts [format "  earliest leaf %-60s %.1f ps" [lindex $row 2] [lindex $row 0]] }
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 2] { puts [format "  latest leaf   %-60s %.1f ps" [lindex $row 2] [lindex $row 0]] }

lassign [::clock_arrival::measure clk] -> register_pins
set registers {}
dict for {pin corners} $register_pins {
    lappend registers [list [expr {([dict get $corners $corner] - $source) * 1e12}] [get_full_name $pin]]
}
foreach row [lrange [lsort -real -index 0 $registers] 0 2] { puts [format "  earliest register %-56s %.1f ps" [lindex $row 1] [lindex $row 0]] }
foreach row [lrange [lsort -real -decreasing -index 0 $registers] 0 2] { puts [format "  latest register   %-56s %.1f ps" [lindex $row 1] [lindex $row 0]] }

set worst [expr {max($mean - $early, $late - $mean)}]
if {$worst > $limit} {
    fail [format "a clk register lies %.1f ps from the mean at SS (limit %.1f)" $worst $limit]
}
puts [format "clock_spread: PASS (clk registers within %.1f ps of the mean at SS, limit %.1f ps)" $worst $limit]
