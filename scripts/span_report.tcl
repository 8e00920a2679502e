# ----------------------------------------------------------------------------
# span_report.tcl
# Span from register file bits to lane operands
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/scripts/open.tcl

set database [expr {[info exists ::env(SPAN_DB)] ? $::env(SPAN_DB) : "3_4_detail_place.odb"}]
set limit    35.0
set shown    10

read_libraries
read_db [file join $build $database]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first {items} {
    global shown
    return [join [lrange $items 0 [expr {$shown - 1}]] " "]
}

# ----------------------------------------------------------------------------
# Design structure from the RTL
# ----------------------------------------------------------------------------

proc rtl_text {module} {
    global project
    set channel [open $project/rtl/$module.sv]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    return $text
}

proc rtl_value {module name} {
    if {![regexp "\\m(?:localparam|parameter)\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*\[;,)\\s\]" [rtl_text $module] -> value]} {
        error "$module.sv has no integer parameter $name"
    }
    return $value
}

proc output_width {module} {
    set text  [rtl_text $module]
    set ports [regexp -all -inline {\moutput\s+logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)} $text]
    if {[llength $ports] / 4 != [regexp -all {\moutput\M} $text]} {
        error "$module.sv has outputs whose width is not two plain numbers"
    }
    set width 0
    foreach {match msb lsb name} $ports {
        incr width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
    return $width
}

proc generate_count {label} {
    set pattern "for \\(genvar (\\w+) = 0; \\1 < (\\w+); \\1\\+\\+\\) begin : $label\\M"
    if {![regexp $pattern [rtl_text lauter] -> index bound]} {
        error "lauter.sv has no generate loop $label"
    }
    return [expr {[string is integer -strict $bound] ? $bound : [rtl_value lauter $bound]}]
}

# Each flop of a file holds one bit of one word, and the read port passes a
# single word to the lane, so every flop feeds exactly one operand register.
# A file then has (read port width x words) flops and as many read paths, and
# every operand register is fed by one flop of each word.

#   unit           lane              module       loop       words
set units {
    u_tap_file     u_recursion_lane  tap_file     g_lane     ENTRIES
    u_weight_file  u_combining_lane  weight_file  g_combine  BUFFERS
}

set files {}
foreach {unit lane module loop words} $units {
    set width [output_width $module]
    set depth [rtl_value $module $words]
    for {set index 0} {$index < [generate_count $loop]} {incr index} {
        set prefix [format {%s\[%d\].} $loop $index]
        dict set files $prefix$unit [dict create lane $prefix$lane width $width depth $depth]
    }
}

# ----------------------------------------------------------------------------
# Read paths
# ----------------------------------------------------------------------------

set found [dict merge [unit_pairs u_tap_file u_recursion_lane] [unit_pairs u_weight_file u_combining_lane]]
foreach prefix [dict keys $found] {
    if {![dict exists $files $prefix]} { lappend faults "$prefix is no file of the RTL" }
}

set spans    {}
set expected 0
puts [format "%-32s %-34s %6s %8s %6s %9s" file lane flops expected paths "worst um"]
dict for {file shape} $files {
    set lane   [dict get $shape lane]
    set width  [dict get $shape width]
    set depth  [dict get $shape depth]
    set bits   [expr {$width * $depth}]
    incr expected $bits
    if {![dict exists $found $file]} {
        lappend faults "$file is missing from the database"
        continue
    }

    set reads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_under $file [$inst getName]] || [$master isBlock] || ![$master isSequential]} continue
        if {[$master findMTerm D] ne "NULL"} { dict set reads $inst {} }
    }
    set flops [dict size $reads]
    if {$flops != $bits} {
        lappend faults "$file holds $flops flops, the RTL gives $width x $depth = $bits"
    }

    set paths   [read_paths $file $lane]
    set sources {}
    set worst   0.0
    foreach path $paths {
        lassign $path from to
        dict lappend reads $from $to
        dict lappend sources $to $from
        lassign [centre $from] x0 y0
        lassign [centre $to] x1 y1
        set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        lappend spans [list $span [$from getName] [$to getName]]
        set worst [expr {max($worst, $span)}]
    }
    puts [format "%-32s %-34s %6d %8d %6d %9.2f" $file $lane $flops $bits [llength $paths] $worst]

    set unread {}
    set shared {}
    dict for {inst loads} $reads {
        if {![llength $loads]} { lappend unread [$inst getName] }
        if {[llength $loads] > 1} { lappend shared [$inst getName] }
    }
    set uneven {}
    dict for {inst feeders} $sources {
        if {[llength $feeders] != $depth} { lappend uneven [$inst getName] }
    }

    if {[llength $paths] < $bits} {
        lappend faults "$file has [llength $paths] read paths, fewer than its $bits bits"
    }
    if {[llength $unread]} {
        lappend faults "$file has [llength $unread] flops that reach no register of $lane: [first $unread]"
    }
    if {[llength $shared]} {
        lappend faults "$file has [llength $shared] flops that reach more than one register of $lane: [first $shared]"
    }
    if {[dict size $sources] != $width} {
        lappend faults "$file reaches [dict size $sources] registers of $lane, not $width"
    }
    if {[llength $uneven]} {
        lappend faults "$lane has [llength $uneven] registers not fed by $depth file flops: [first $uneven]"
    }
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
if {$over} {
    lappend faults "$over read paths span more than $limit um"
}
if {[llength $spans] < $expected} {
    lappend faults "[llength $spans] read paths, fewer than the $expected file bits"
}
set worst [expr {[llength $spans] ? [lindex $spans 0 0] : 0.0}]
puts ""
puts [format "%d read paths of %d expected, worst span %.2f um, %d over %.1f um" \
    [llength $spans] $expected $worst $over $limit]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    error "[llength $faults] span checks failed on $database"
}
puts "span checks passed on $database"
