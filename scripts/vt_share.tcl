# ----------------------------------------------------------------------------
# vt_share.tcl
# Threshold flavour mix of the placed standard cells
# ----------------------------------------------------------------------------

set limit_percent 32.0

if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
} else {
  set odb_file [file join [file dirname [info script]] .. build flow 3_4_detail_place.odb]
}
set odb_file [file normalize $odb_file]
if {![file exists $odb_file]} {
  puts "vt_share: FAIL (no database $odb_file)"
  exit 1
}
read_db $odb_file

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

array set count {SL 0 L 0 R 0 other 0}
set skipped 0
set macros  0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[string match BLOCK* $type] || [string match PAD* $type]} {
    incr macros
    continue
  }
  if {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]
      || [regexp {^(FILL|TAP|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}

set total [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
if {$total == 0} {
  puts "vt_share: FAIL (no standard cells in $odb_file)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "database   $odb_file"
puts [format "%-10s %8s %8s" flavour cells percent]
foreach {flavour label} {SL SLVT L LVT R RVT other other} {
  puts [format "%-10s %8d %8.2f" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-10s %8d" total $total]
puts "not counted: $skipped fill, tap and decap cells, $macros macros"

set slvt_percent [expr {100.0 * $count(SL) / $total}]
if {$slvt_percent > $limit_percent} {
  puts [format "vt_share: FAIL (SLVT %.2f%% of %d cells, limit %.0f%%)" $slvt_percent $total $limit_percent]
  exit 1
}
puts [format "vt_share: PASS (SLVT %.2f%% of %d cells, limit %.0f%%)" $slvt_percent $total $limit_percent]
