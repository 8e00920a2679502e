# ----------------------------------------------------------------------------
# damage_read_paths.tcl
# Copy of a layout with read paths renamed and cut
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../../flow/scripts/open.tcl

set database [expr {[info exists ::env(DAMAGE_DB)] ? $::env(DAMAGE_DB) : "3_4_detail_place.odb"}]
set damaged  span_damaged.odb

read_db [file join $build $database]
set block [ord::get_db_block]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# ----------------------------------------------------------------------------
# Operand registers out of their lane
# ----------------------------------------------------------------------------

set lane  {g_lane\[0\].u_recursion_lane}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_under $lane $name] || ![string match *operand_meta* $name]} continue
    $inst rename [string map [list $lane/ ${lane}_moved/] $name]
    incr moved
}
if {!$moved} { error "no operand_meta register under $lane" }
puts "moved $moved operand registers out of $lane"

# ----------------------------------------------------------------------------
# File bit out of its file
# ----------------------------------------------------------------------------

set bit [instance {g_lane\[1\].u_tap_file/store\[3\].value\[7\]$_DFF_P_}]
puts "moved [$bit getName] out of its tap file"
$bit rename store_3_value_7_moved

# ----------------------------------------------------------------------------
# Flop in a read path
# ----------------------------------------------------------------------------

# The tracer stops at every register, so both file bits behind this weight
# register lose their path.
set weight [instance {g_combine\[1\].u_combining_lane/weight\[5\]$_DFF_P_}]
set stage  [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] read_path_stage]
$stage setLocation {*}[$weight getLocation]
$stage setPlacementStatus PLACED
set net [[$weight findITerm D] getNet]
[$stage findITerm CLK] connect [[$weight findITerm CLK] getNet]
[$stage findITerm D] connect $net
set staged [odb::dbNet_create $block read_path_staged]
[$stage findITerm QN] connect $staged
[$weight findITerm D] disconnect
[$weight findITerm D] connect $staged
puts "put [$stage getName] in front of [$weight getName]"

write_db [file join $build $damaged]
puts "saved [file join $build $damaged]"
