# ----------------------------------------------------------------------------
# scan.tcl
# Swap functional flops for scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

read_libraries
read_verilog $build/1_synth.v
link_design lauter
set_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

# Synthesis buffers the input port. The clock gates' SE pins sit on the
# buffer's output, and the scan flops join them there.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads  [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [[[[lindex $port_loads 0] getInst] getMaster] getType] eq "CORE"} {
    set buffer [[lindex $port_loads 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set scan_enable [$iterm getNet] }
    }
}
puts "scan enable net [$scan_enable getName]"

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The synchronizer stages stay plain flops and out of every chain. They are
# found from the data flow: the first stage is fed from an asynchronous reset
# port through buffers only, and the second stage from the first.
set reset_ports {rst_n axil_rst_n}
set synchronizer_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    lassign [driver_through_buffers [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in $reset_ports} { lappend first_stages $inst }
}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    lassign [driver_through_buffers [$inst findITerm D]] kind source
    if {$kind eq "inst" && $source in $first_stages} { lappend synchronizer_flops $inst }
}
lappend synchronizer_flops {*}$first_stages
foreach inst $synchronizer_flops { puts "kept out of scan: [$inst getName]" }
if {[llength $first_stages] != [llength $reset_ports]} {
    error "expected one synchronizer for each of $reset_ports, found [llength $first_stages]"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    if {$inst in $synchronizer_flops} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]
    set clock       [[$inst findITerm CLK] getNet]
    set data        [[$inst findITerm D] getNet]
    set output      [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm QN]  connect $output
    [$scan_flop findITerm SE]  connect $scan_enable

    # Until the chains are stitched after global placement, SI takes the
    # flop's own output, so it is driven and its path stays local.
    [$scan_flop findITerm SI]  connect $output
    incr swapped
}
puts "scan flops: $swapped"

set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL)} $master_name] && $inst ni $synchronizer_flops} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The sixteen chains are stitched by location once the flops are placed.

read_constraints
check_constraints
save_stage 1_scan.odb
