# ----------------------------------------------------------------------
# outline.tcl                  Partition outline from the netlist area
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set utilization  0.54
set growth       0.08
set band         10.8
set margin       0.54
set tap_distance 25.0
set chains       8

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

# Every flip-flop counts as its scan twin, and each chain adds a latch
set cell_area   0.0
set macro_area  0.0
set column      0.0
set cells       0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    set column [expr {$column + double([$master getHeight]) / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_$flavor]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cells
}
set latch_area [expr {$chains * [area_um2 [$db findMaster DLLx1_ASAP7_75t_L]]}]
set cell_area  [expr {$cell_area + $latch_area}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The column sets the height, with a band of port registers at each end
set die_height  [expr {$column + 2 * $band}]
set core_height [expr {$die_height - 2 * $margin}]
set rows        [expr {round($core_height / $row_height)}]

# Endcaps at both ends of each row, and a tap for every tap distance
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set first      [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization / $core_height}]
set taps       [expr {$rows * (2 + int(ceil($first / $tap_distance)))}]
set tap_area   [expr {$taps * [area_um2 $tap_master]}]

set core_area  [expr {($cell_area * (1 + $growth) + $tap_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width  [expr {$core_width + $margin}]

set outline [open $::env(STRIP_BUILD)/outline.mk w]
puts $outline [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $die_width [expr {$die_height - $margin}]]
close $outline

set report [open $::env(STRIP_BUILD)/outline.rpt w]
puts $report [format "%-34s %10d" "cells in the netlist" $cells]
puts $report [format "%-34s %10d" "flip-flops counted as scan twins" $flops]
puts $report [format "%-34s %10.1f um2" "cells with scan and lockup latches" $cell_area]
puts $report [format "%-34s %10.1f um2" "allowance for tree and repair" [expr {$cell_area * $growth}]]
puts $report [format "%-34s %10d" "taps and endcaps, estimated" $taps]
puts $report [format "%-34s %10.1f um2" "taps and endcaps" $tap_area]
puts $report [format "%-34s %10.1f um2" "memories" $macro_area]
puts $report [format "%-34s %10.1f um" "memory column" $column]
puts $report [format "%-34s %10.1f um2" "core at [expr {round($utilization * 100)}]%" $core_area]
puts $report [format "%-34s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-34s %10.3f x %.3f um" "outline" $die_width $die_height]
close $report
