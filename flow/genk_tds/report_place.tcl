# ----------------------------------------------------------------------
# report_place.tcl            Placed top: timing, area, checks, DEF
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] geometry.tcl]

set reports $::env(REPORTS_DIR)
set summary [open $::env(TOP_BUILD)/place_summary.rpt w]

proc note {text} {
  puts $::summary $text
  puts $text
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Cells that placement added join the grid here
global_connect
uplevel #0 [list source [file join [file dirname [info script]] .. common check_supply.tcl]]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
note [format "%-44s %8.3f x %.3f um" "die" [microns [$die dx]] [microns [$die dy]]]

set previous ""
foreach strip [strip_instances] {
  set box [$strip getBBox]
  if {$previous ne ""} {
    note [format "%-44s %8.3f um" "channel west of [$strip getName]" \
      [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]]
  }
  set previous $strip
}

# ----------------------------------------------------------------------
# Area of the top's own rows
# ----------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# Cells inside the west region, against its area
set core [$block getCoreArea]
set west_edge [expr {round(([dict get [saved_geometry] west] - $::env(MACRO_ROWS_HALO_X)) \
  * [$block getDbUnitsPerMicron])}]
set region_area [expr {[microns [expr {$west_edge - [$core xMin]}]] * [microns [$core dy]]}]

set cells 0
set slvt 0
set area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  lassign [$inst getLocation] x y
  if {$x < $west_edge} {
    set west_area [expr {$west_area + $cell_area}]
  }
}
note [format "%-44s %8d" "standard cells, taps excluded" $cells]
note [format "%-44s %8.1f um2" "standard cell area" $area]
note [format "%-44s %8.1f %%" "utilization of the top's rows" [expr {100.0 * $area / $row_area}]]
note [format "%-44s %8.1f %%" "utilization of the west region" [expr {100.0 * $west_area / $region_area}]]
note [format "%-44s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement
note [format "%-44s %8.1f ps" "flow constraints, WNS" [sta::worst_slack -max]]

# Functional mode as sign-off reads it: test pins held, real port budgets
set ::env(SIGNOFF_MODE)   func
set ::env(TEST_PINS_FREE) 0
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints > $reports/place_check_setup.rpt
set unconstrained 0
set channel [open $reports/place_check_setup.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $channel

proc group_slack {group} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group $group -format slack_only
  set text [sta::redirect_string_end]
  if {![regexp "$group\\s+(-?\[0-9.\]+)" $text -> slack]} {
    return NaN
  }
  return $slack
}

note [format "%-44s %8.1f ps" "func, WNS" [sta::worst_slack -max]]
note [format "%-44s %8.1f ps" "func, TNS" [sta::total_negative_slack -max]]
foreach group {clk reg_clk} {
  note [format "%-44s %8.1f ps" "func, WNS of group $group" [group_slack $group]]
}
note [format "%-44s %8d" "func, unconstrained endpoints" $unconstrained]
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 \
  > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_limits.rpt

if {$unconstrained} {
  error "report_place: $unconstrained unconstrained endpoints (place_check_setup.rpt)"
}

# ----------------------------------------------------------------------
# DEF for the early sign-off, the picture and the floorplan check
# ----------------------------------------------------------------------

write_def $::env(TOP_BUILD)/placed.def
