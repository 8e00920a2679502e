# ----------------------------------------------------------------------------
# span_report.tcl
# Span from register file bits to lane operands
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set database [expr {[info exists ::env(SPAN_DB)] ? $::env(SPAN_DB) : "3_4_detail_place.odb"}]
set limit    35.0
set shown    10

read_libraries
read_db $build/$database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Read paths
# ----------------------------------------------------------------------------

set pairs [dict merge [unit_pairs u_tap_file u_recursion_lane] [unit_pairs u_weight_file u_combining_lane]]

# Clock buffers of the tree carry a unit's name with an escaped slash
# (clkbuf_..._u_tap_file\/store...), which is no level of the hierarchy.
set pairs [dict filter $pairs script {prefix lane} {expr {[string index $prefix end] ne "\\"}}]
if {![dict size $pairs]} {
    error "no tap file or weight file found"
}

set spans {}
dict for {file lane} $pairs {
    set paths [read_paths $file $lane]
    if {![llength $paths]} { error "$file feeds no register in $lane" }
    set worst 0.0
    foreach path $paths {
        lassign [centre [lindex $path 0]] x0 y0
        lassign [centre [lindex $path 1]] x1 y1
        set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        lappend spans [list $span [[lindex $path 0] getName] [[lindex $path 1] getName]]
        set worst [expr {max($worst, $span)}]
    }
    puts [format "%-36s -> %-36s %6d paths  worst %6.2f um" $file $lane [llength $paths] $worst]
}

# ----------------------------------------------------------------------------
# Worst spans
# ----------------------------------------------------------------------------

set spans [lsort -real -decreasing -index 0 $spans]
puts ""
puts [format "%8s  %-60s %s" "span um" "file bit" "operand register"]
foreach entry [lrange $spans 0 [expr {$shown - 1}]] {
    lassign $entry span from to
    puts [format "%8.2f  %-60s %s" $span $from $to]
}

set over 0
foreach entry $spans {
    if {[lindex $entry 0] > $limit} { incr over }
}
puts ""
puts [format "%d read paths, worst span %.2f um, %d over %.1f um" [llength $spans] [lindex $spans 0 0] $over $limit]
if {$over} {
    error "$over read paths span more than $limit um"
}
