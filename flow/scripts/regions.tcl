# ----------------------------------------------------------------------------
# regions.tcl
# Placement regions for register files and operands
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 2_5_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Below the SRAM row each combining lane has a slice, lane 0 in the north.
# The weight file sits west of the middle and the tap file east of it, so
# that the weights meet the samples from the west and the sums leave east.
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}] }
}
set free_top    [expr {[um $sram_bottom] - 2.0}]
set free_bottom [um [$core yMin]]
set core_left   [um [$core xMin]]
set core_width  [um [$core dx]]
set slice       [expr {($free_top - $free_bottom) / 2}]

proc slice_centre {index} {
    global free_top slice
    return [expr {$free_top - ($index + 0.5) * $slice}]
}

# A third recursion lane goes between the slices.
proc lane_centre {index} {
    global free_top slice
    if {$index < 2} { return [slice_centre $index] }
    return [expr {$free_top - $slice}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each region is a square at this density of its members' area, which keeps
# every file bit within reach of the operand register it feeds.
set density 0.55

# Region edges fall on the site and row grid, or the placer counts the
# partial rows around them as blocked.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc make_region {name members centre_x centre_y} {
    global block dbu density core row_height site_width
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set side [expr {sqrt($area / $density)}]
    set x0 [snap [expr {($centre_x - $side / 2) * $dbu}] [$core xMin] $site_width]
    set y0 [snap [expr {($centre_y - $side / 2) * $dbu}] [$core yMin] $row_height]
    set x1 [snap [expr {$x0 + $side * $dbu}] [$core xMin] $site_width]
    set y1 [snap [expr {$y0 + $side * $dbu}] [$core yMin] $row_height]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "%-28s %5d cells %7.1f um2  box %.1f %.1f %.1f %.1f" $name [llength $members] $area \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

proc members {file_prefix lane_prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_under $file_prefix [$inst getName]]} { lappend found $inst }
    }
    set operands {}
    foreach path [read_paths $file_prefix $lane_prefix] { dict set operands [lindex $path 1] 1 }
    if {![dict size $operands]} { error "$file_prefix feeds no register in $lane_prefix" }
    return [concat $found [dict keys $operands]]
}

set tap_files    [unit_pairs u_tap_file u_recursion_lane]
set weight_files [unit_pairs u_weight_file u_combining_lane]
if {![dict size $tap_files] || [dict size $weight_files] != 2} {
    error "expected tap files and two weight files, found [dict keys $tap_files] [dict keys $weight_files]"
}

set index 0
foreach file [lsort [dict keys $tap_files]] {
    make_region tap_file_$index [members $file [dict get $tap_files $file]] \
        [expr {$core_left + 0.66 * $core_width}] [lane_centre $index]
    incr index
}

set index 0
foreach file [lsort [dict keys $weight_files]] {
    make_region weight_file_$index [members $file [dict get $weight_files $file]] \
        [expr {$core_left + 0.36 * $core_width}] [slice_centre $index]
    incr index
}

save_stage 3_1_regions.odb
