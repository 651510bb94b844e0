# ----------------------------------------------------------------------
# partitions.tcl              Partition row placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set geometry [saved_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition 0 at the west, all R0
foreach inst [strip_instances] origin [dict get $geometry origins] {
  lassign $origin x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 920 [format "%s at (%.3f, %.3f) R0" [$inst getName] $x $y]
}

# Legality
set core [$block getCoreArea]
set previous ""
foreach inst [strip_instances] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 921 "[$inst getName] lies outside the core."
  }
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    if {$gap <= 0 || [microns $gap] > $::env(TOP_CHANNEL_LIMIT)} {
      utl::error FLW 922 [format "Channel west of %s is %.3f um." [$inst getName] [microns $gap]]
    }
  }
  set previous $inst
}
