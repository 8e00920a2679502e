# ----------------------------------------------------------------------------
# clock_insertion.tcl
# Mean insertion delay of both clock trees
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/clocks.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "final.spef"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set limit    30.0

proc fail {message} {
    puts "clock_insertion: FAIL ($message)"
    exit 1
}

# ----------------------------------------------------------------------------
# Database, one corner
# ----------------------------------------------------------------------------

# One corner a session, because a session with several mixes their clock
# latencies.
if {![file exists $build/$database]} { fail "no database $build/$database" }
open_stage $database [list $corner]
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
    if {![file exists $build/$spef]} { fail "no parasitics $build/$spef" }
    read_spef $build/$spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A register whose clock pin hangs on the port net has no tree.
set block [ord::get_db_block]
foreach clock {clk axil_clk} {
    set net [[$block findBTerm $clock] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {[llength [$net getITerms]] > 4 || $sinks > 0} {
        fail "$clock drives [llength [$net getITerms]] pins, $sinks of them registers, straight from its port"
    }
}

# ----------------------------------------------------------------------------
# Insertion delays
# ----------------------------------------------------------------------------

if {[catch {
    set clk_delays  [insertion_delays clk]
    set axil_delays [insertion_delays axil_clk]
} message]} {
    fail $message
}
foreach clock {clk axil_clk} delays [list $clk_delays $axil_delays] {
    puts [format "insertion delay %-9s %s mean %6.1f ps  registers %6.1f to %6.1f ps" $clock $corner {*}$delays]
}

set mean_clk  [lindex $clk_delays 0]
set mean_axil [lindex $axil_delays 0]
if {$mean_clk < 50.0 || $mean_axil < 50.0} {
    fail [format "no built tree at %s: means %.1f and %.1f ps" $corner $mean_clk $mean_axil]
}
set difference [expr {$mean_axil - $mean_clk}]
if {abs($difference) > $limit} {
    fail [format "axil_clk mean %.1f ps is %+.1f ps from clk's %.1f ps at %s (limit %.0f)" \
        $mean_axil $difference $mean_clk $corner $limit]
}
puts [format "clock_insertion: PASS (%s: axil_clk %+.1f ps from clk, limit %.0f ps)" $corner $difference $limit]
