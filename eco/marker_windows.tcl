# ----------------------------------------------------------------------------
# marker_windows.tcl
# The router's checker on windows of several sizes and offsets around each
# marker of a list, on a routed database read back
# ----------------------------------------------------------------------------
#
# MARKER_DB       routed database
# MARKER_LIST     markers, one a line: type, layer, box, sources (tab-separated)
# MARKER_OUT      folder of the reports; windows.csv there has one row a
#                 marker and window: whether the same marker (type, layer
#                 and box) was found in it
# MARKER_DEF      when set, the database's DEF is written there first

foreach name {MARKER_DB MARKER_LIST MARKER_OUT} {
    if {![info exists ::env($name)]} { error "marker windows: $name is not set" }
}
set out $::env(MARKER_OUT)
file mkdir $out

proc now {} { return [clock milliseconds] }
proc minutes {start} { return [format %.1f [expr {([now] - $start) / 60000.0}]] }

proc read_markers {report} {
    set markers {}
    set channel [open $report]
    set type ""
    set sources ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} continue
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        if {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
            lappend markers [list $type $layer $box]
        }
    }
    close $channel
    return $markers
}

read_db $::env(MARKER_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(MARKER_DEF)]} {
    write_def $::env(MARKER_DEF)
    puts "marker windows: DEF written to $::env(MARKER_DEF)"
}

# Markers, grouped by place (the centre of the box to 0.1 um)
set places [dict create]
set markers {}
set channel [open $::env(MARKER_LIST)]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "marker windows: unparsed marker line '$line'" }
    lassign $fields type layer box sources
    if {![regexp {^\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)$} $box -> x1 y1 x2 y2]} {
        error "marker windows: unparsed box '$box'"
    }
    set index [llength $markers]
    lappend markers [list $type $layer $box]
    set cx [expr {round(($x1 + $x2) * 500)}]
    set cy [expr {round(($y1 + $y2) * 500)}]
    dict lappend places "[expr {round($cx / 100.0)}] [expr {round($cy / 100.0)}]" [list $index $cx $cy]
}
close $channel
if {![llength $markers]} { error "marker windows: no markers in $::env(MARKER_LIST)" }

# Windows around a place (nm): centred squares of several sizes, the
# checker's own tile and its eight neighbours, and offsets of 1 and 2 um.
set tile 3990
proc place_windows {cx cy} {
    global tile
    set windows {}
    foreach size {1500 4000 8000 12000 24000 48000} {
        set half [expr {$size / 2}]
        lappend windows "centred_[expr {$size / 1000.0}]um" \
            [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    }
    set tx [expr {($cx / $tile) * $tile}]
    set ty [expr {($cy / $tile) * $tile}]
    lappend windows tile [list $tx $ty [expr {$tx + $tile}] [expr {$ty + $tile}]]
    lappend windows tile_3x3 [list [expr {$tx - $tile}] [expr {$ty - $tile}] [expr {$tx + 2 * $tile}] [expr {$ty + 2 * $tile}]]
    foreach size {4000 12000 48000} {
        set half [expr {$size / 2}]
        foreach {dx dy} {1000 0 -1000 0 0 1000 0 -1000 2000 2000 -2000 -2000} {
            lappend windows "[expr {$size / 1000.0}]um_shift_[expr {$dx / 1000.0}]_[expr {$dy / 1000.0}]" \
                [list [expr {$cx + $dx - $half}] [expr {$cy + $dy - $half}] \
                      [expr {$cx + $dx + $half}] [expr {$cy + $dy + $half}]]
        }
    }
    return $windows
}

set csv [open $out/windows.csv w]
puts $csv "marker,window,box,found,status"
set number 0
dict for {key members} $places {
    lassign [lindex $members 0] first cx cy
    foreach {label box} [place_windows $cx $cy] {
        set begin [now]
        set report $out/window_${number}.rpt
        incr number
        set status [catch {drt::check_drc -box $box -output_file $report} message]
        set found {}
        if {!$status} {
            if {![file exists $report]} { set status 1 } else { set found [read_markers $report] }
        }
        foreach member $members {
            set index [lindex $member 0]
            set marker [lindex $markers $index]
            set hit [expr {!$status && [lsearch -exact $found $marker] >= 0}]
            puts $csv "$index,$label,[join $box { }],$hit,$status"
        }
        puts "marker windows: place $key $label ($box) [llength $found] markers, status $status, [minutes $begin] min"
    }
    flush $csv
}
close $csv
puts "marker windows: [llength $markers] markers at [dict size $places] places, $number windows"
