# ----------------------------------------------------------------------------
# views.tcl
# Hand-off timing models, abstract, netlists and layout
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set tag    [string tolower $corner]
open_stage final.odb [list $corner]
set views  $build/views
set work   $build/views_work
file mkdir $views $work

proc fail {message} {
    puts "views: FAIL ($message)"
    exit 1
}

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Driver without delay
# ----------------------------------------------------------------------------

# write_timing_model counts the delay of a port's driving cell into every
# arc, and the chip times its own driver. The SDC's driving cell is
# replaced by a copy whose delay tables hold zeros, so the pins still see
# the slews that the budgets assume.
set sdc_text [slurp $sdc_file]
if {![regexp -line {^set_driving_cell -lib_cell (\S+) } $sdc_text -> driver]} {
    fail "no set_driving_cell in $sdc_file"
}
set source_libs {}
foreach file [liberty_files $corner] {
    if {![catch {exec zgrep -q -F "cell ($driver)" $file}]} { lappend source_libs $file }
}
if {[llength $source_libs] != 1} { fail "$driver is in [llength $source_libs] libraries of $corner" }
set lib_text [exec zcat -f [lindex $source_libs 0]]

set start [string first "  cell ($driver)" $lib_text]
set header_end [string first "\n  cell (" $lib_text]
set depth 0
for {set at [string first "\{" $lib_text $start]} {$at < [string length $lib_text]} {incr at} {
    set char [string index $lib_text $at]
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1; if {!$depth} break }
}
set cell_text [string range $lib_text $start $at]
set header [string range $lib_text 0 $header_end]
regsub {library \([^)]*\)} $header "library (views_driver_$tag)" header

set quiet_driver ${driver}_nodelay
set cell_text [string map [list "cell ($driver)" "cell ($quiet_driver)"] $cell_text]
set zeroed 0
set at 0
while {[regexp -indices -start $at {cell_(?:rise|fall) \([^)]*\) \{[^\}]*?values \(([^)]*)\)} $cell_text whole values]} {
    set numbers [regsub -all {[0-9.eE+-]+} [string range $cell_text {*}$values] 0]
    set cell_text [string replace $cell_text {*}$values $numbers]
    set at [expr {[lindex $whole 0] + 1}]
    incr zeroed
}
if {$zeroed < 2} { fail "$driver has $zeroed delay tables" }
spill $work/driver_$tag.lib "$header$cell_text\n\}\n"
read_liberty $work/driver_$tag.lib

# ----------------------------------------------------------------------------
# Constraints without the chip's side
# ----------------------------------------------------------------------------

# Port delays are the chip's, and write_timing_model sets them aside
# anyway. They are dropped so that each input can be launched on its own.
set derived {}
foreach line [split $sdc_text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} continue
    regsub {^set_driving_cell -lib_cell \S+ } $line "set_driving_cell -lib_cell $quiet_driver " line
    lappend derived $line
}
set sdc_file $work/lauter_func_$tag.sdc
spill $sdc_file [join $derived \n]

# Analysis as at sign-off. The SPEF is read again after the SDC, since a
# later set_load does not reach a net's reduced model otherwise.
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints
read_spef $build/final.spef
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set raw $work/lauter_$tag.raw.lib
write_timing_model -library_name lauter_$tag $raw

# The model states the mean register latency of each clock from its pin,
# midway between early and late.
set means {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set means $port [format %.3f [mean_clock_arrival [get_name $clock]]]
}

# write_timing_model sets every derate aside, so its setup and hold values
# miss the SDC's derates on the block's own paths. Each input is launched alone
# from a virtual clock at time 0, and its worst derated margin against
# each capture edge replaces the tool's nominal one.
set longest 0.0
foreach clock [all_clocks] { set longest [expr {max($longest, [get_property $clock period])}] }
create_clock -name view_launch -period [expr {64 * $longest}]
foreach clock [all_clocks] {
    set ratio [expr {64 * $longest / [get_property $clock period]}]
    if {abs($ratio - round($ratio)) > 1e-6} { fail "[get_name $clock] does not divide the launch period" }
}

set margins {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    set_input_delay 0 -clock view_launch $port
    foreach side {max min} type {setup hold} {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set edge [$end target_clk_edge]
                if {$edge eq "NULL"} continue
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set check   [$end margin]
                set margin  [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
                set key [list $name [get_name [$end target_clk]] \
                             ${type}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}] $rf]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
        }
    }
    unset_input_delay -clock view_launch $port
}

# ----------------------------------------------------------------------------
# Model as handed off
# ----------------------------------------------------------------------------

# Each constraint of the raw model is replaced by its derated margin,
# which may never be below the nominal one.
set case_ports {}
foreach {-> value port} [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports (\S+)\]} $sdc_text] {
    lappend case_ports "$port $value"
}
set lines {}
set replaced {}
set pin ""
set related ""
set type ""
set constraint ""
foreach line [split [slurp $raw] \n] {
    if {[regexp {^\s*comment\s*:} $line]} {
        lappend lines "  comment                        : \"lauter functional mode, [join $case_ports {, }] by case analysis, setup and hold derated as in lauter_func.sdc\";"
        lappend lines "  define (functional_case, cell, string);"
        lappend lines "  define (register_latency_mean, pin, float);"
        continue
    }
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
        lappend lines $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0);"
        continue
    }
    # The tool writes the supplies as signal inputs.
    if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
        set skipping 1
        lappend lines "${indent}pg_pin ($supply) \{" \
            "${indent}  voltage_name : $supply;" \
            "${indent}  pg_type : primary_[expr {$supply eq "VDD" ? "power" : "ground"}];" "${indent}\}"
        continue
    }
    if {[info exists skipping]} {
        if {[regexp {^\s*\}} $line]} { unset skipping }
        continue
    }
    if {[regexp {^\s*is_macro_cell\s*:} $line]} {
        lappend lines $line "    functional_case : \"[join $case_ports {, }]\";"
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set related ""; set type "" }
    if {[regexp {^\s*timing\(\)} $line]} { set related ""; set type "" }
    regexp {^\s*related_pin : "([^"]+)"} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*clock : true;} $line]} {
        if {![dict exists $means $pin]} { fail "no mean register latency for clock pin $pin" }
        lappend lines $line "      register_latency_mean : [dict get $means $pin];"
        continue
    }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> constraint]} {
        lappend lines $line
        continue
    }
    if {$constraint ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> before nominal after]} {
        set key [list $pin $related $type $constraint]
        if {![dict exists $margins $key]} { fail "no derated margin for $key" }
        set margin [ps [dict get $margins $key]]
        if {$margin < $nominal - 0.5} { fail [format "%s: derated %.2f ps is below nominal %.2f ps" $key $margin $nominal] }
        lappend lines [format "%s%.5f%s" $before $margin $after]
        dict set replaced $key 1
        set constraint ""
        continue
    }
    lappend lines $line
}
foreach key [dict keys $margins] {
    if {![dict exists $replaced $key]} { fail "margin $key has no arc in the raw model" }
}
spill $views/lauter_$tag.lib [join $lines \n]
puts "views: $corner model with [dict size $replaced] derated constraints, mean register latency $means"

# ----------------------------------------------------------------------------
# Abstract, netlists, parasitics, layout and constraints
# ----------------------------------------------------------------------------

if {$corner ne "SS"} { exit }

# The tool covers every occupied layer, M9 too, which would bury the power
# pins. M9 is covered everywhere but on the pin straps, so the chip joins
# the mesh there and routes nowhere else over the block.
write_abstract_lef -bloat_occupied_layers $work/lauter.raw.lef
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set straps {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} { fail "$net pin on [[$box getTechLayer] getName], not M9" }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set straps [lsort -integer -index 0 $straps]
set cover {}
set x [$die xMin]
foreach strap $straps {
    lassign $strap left bottom right top
    if {$left > $x} { lappend cover [list $x [$die yMin] $left [$die yMax]] }
    if {$bottom > [$die yMin]} { lappend cover [list $left [$die yMin] $right $bottom] }
    if {$top < [$die yMax]} { lappend cover [list $left $top $right [$die yMax]] }
    set x $right
}
if {$x < [$die xMax]} { lappend cover [list $x [$die yMin] [$die xMax] [$die yMax]] }

set lef [slurp $work/lauter.raw.lef]
set obstructions [string first "\n  OBS\n" $lef]
set outline [format {%g %g %g %g} {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]]
if {$obstructions < 0 || ![regexp -indices -start $obstructions {\n    LAYER M9 ;\n     RECT  ([^;]*) ;\n} $lef whole box]
    || [string trim [string range $lef {*}$box]] ne $outline} {
    fail "the raw abstract has no M9 obstruction over the outline $outline"
}
set rects "\n    LAYER M9 ;\n"
foreach box $cover {
    append rects [format "     RECT  %g %g %g %g ;\n" {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
spill $views/lauter.lef [string replace $lef {*}$whole $rects]

# Fillers and taps have no timing view, so the timing netlist leaves them
# out. The netlist with power keeps every instance.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[sta::find_liberty_cell [$master getName]] ne "NULL"} continue
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} { fail "[$master getName] has no Liberty view" }
    dict set physical [$master getName] 1
}
write_verilog -remove_cells [dict keys $physical] $views/lauter.v
write_verilog -include_pwr_gnd $views/lauter_pg.v

file copy -force $build/final.spef $views/lauter.spef
file copy -force $build/final.gds  $views/lauter.gds
foreach sdc [glob $project/constraints/*.sdc] {
    file copy -force $sdc $views/
}
puts "views: abstract, netlists, parasitics, layout and constraints in $views"
