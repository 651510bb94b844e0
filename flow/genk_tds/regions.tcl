# ----------------------------------------------------------------------
# regions.tcl                 Shared logic region at the west end
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set geometry [saved_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# West region, full core height, up to the row halo of partition 0
set east_edge [expr {round(([dict get $geometry west] - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set region [odb::dbRegion_create $block west_region]
odb::dbBox_create $region [$core xMin] [$core yMin] $east_edge [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region shared_logic]

# Status capture band
# The registers that capture stat_data are held level with the partitions'
# stat_data pins. Left free, the placer set them at the north end of the
# region, 80 to 140 um above the pins, and the 256-bit status bus then ran
# north through the quota table, where global routing overflowed. The band
# reaches TOP_STATUS_REACH past the outermost pins.
set strips [strip_instances]
set strip_y [lindex [dict get $geometry origins] 0 1]
set pin_ys {}
foreach mterm [[[lindex $strips 0] getMaster] getMTerms] {
  if {[string match stat_data* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend pin_ys [expr {$strip_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
}
if {$pin_ys eq ""} {
  utl::error FLW 973 "The partition has no stat_data pins."
}
set pin_ys [lsort -real $pin_ys]
set reach $::env(TOP_STATUS_REACH)
set band_low  [expr {max([$core yMin], round(([lindex $pin_ys 0] - $reach) * $dbu))}]
set band_high [expr {min([$core yMax], round(([lindex $pin_ys end] + $reach) * $dbu))}]

set status_region [odb::dbRegion_create $block status_band]
odb::dbBox_create $status_region [$core xMin] $band_low $east_edge $band_high
$status_region setRegionType INCLUSIVE
set status_group [odb::dbGroup_create $status_region status_capture]

set captured 0
foreach strip $strips {
  foreach iterm [$strip getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match stat_data* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"
          && [$inst getGroup] eq "NULL"} {
        $status_group addInst $inst
        incr captured
      }
    }
  }
}
utl::info FLW 972 [format "Status band %.1f to %.1f um holds %d capture registers" \
  [microns $band_low] [microns $band_high] $captured]

# Every other logic cell of the top
# Tie cells stay free to sit by their loads. The regions guide global
# placement only and are released after it (region_release.tcl).
set members $captured
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TIE* [$master getName]]} {
    continue
  }
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr members
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set region_area [expr {[microns [expr {$east_edge - [$core xMin]}]] * [microns [$core dy]]}]
utl::info FLW 970 [format "West region holds %d cells, %.1f of %.1f um2 (%.1f%%)" \
  $members $area $region_area [expr {100.0 * $area / $region_area}]]
