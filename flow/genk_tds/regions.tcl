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

# Every logic cell of the top
# Tie cells stay free to sit by their loads. The region guides global
# placement only and is released after it (region_release.tcl).
set members 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TIE* [$master getName]]} {
    continue
  }
  $group addInst $inst
  incr members
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set region_area [expr {[microns [expr {$east_edge - [$core xMin]}]] * [microns [$core dy]]}]
utl::info FLW 970 [format "West region holds %d cells, %.1f of %.1f um2 (%.1f%%)" \
  $members $area $region_area [expr {100.0 * $area / $region_area}]]
