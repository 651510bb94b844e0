# ----------------------------------------------------------------------
# region_release.tcl          West region released after placement
# ----------------------------------------------------------------------

# The region guides global placement only. Buffers that repair adds join
# the group of their driver, and detailed placement keeps every other cell
# out of a region, so either way cells would be dragged across the die.
# The shared logic stands in the west by now, so group and region go.
set block  [ord::get_db_block]
set group  [$block findGroup shared_logic]
set region [$block findRegion west_region]
set members [llength [$group getInsts]]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
utl::info FLW 971 "Released the west region and its $members cells."
