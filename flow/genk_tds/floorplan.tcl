# ----------------------------------------------------------------------
# floorplan.tcl               Top outline from the partition row
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
save_geometry $geometry

set ::env(DIE_AREA)  [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]

utl::info FLW 910 [format "Partition %.3f x %.3f um, top cells %.1f um2" \
  [dict get $geometry strip_width] [dict get $geometry strip_height] [dict get $geometry cell_area]]
utl::info FLW 911 [format "West region %.3f um, channels %.3f um, bands %.3f / %.3f um, east %.3f um" \
  [dict get $geometry west] [dict get $geometry channel] [dict get $geometry south] \
  [dict get $geometry north] [dict get $geometry east]]
utl::info FLW 912 "Die [dict get $geometry die], core [dict get $geometry core]"
