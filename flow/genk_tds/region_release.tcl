# ----------------------------------------------------------------------
# region_release.tcl          Regions released after global placement
# ----------------------------------------------------------------------

# The regions guide global placement only. Buffers that repair adds join
# the group of their driver, and detailed placement keeps every other cell
# out of a region, so either way cells would be dragged across the die.
# The shared logic stands in the west by now, so groups and regions go.
set block   [ord::get_db_block]
set members 0
foreach group [$block getGroups] {
  incr members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
set regions [$block getRegions]
foreach region $regions {
  odb::dbRegion_destroy $region
}
utl::info FLW 971 "Released [llength $regions] regions and their $members cells."

# Spare groups legalized with the rest
set released 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 974 "Released $released spare cells for legalization."
