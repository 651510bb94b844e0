# ----------------------------------------------------------------------
# report_place.tcl             Placed timing, area and checks; the DEF
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(STRIP_BUILD)/reports
file mkdir $reports
set summary [open $reports/place_summary.rpt w]

proc note {text} {
  global summary
  puts $summary $text
  puts $text
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Cells that placement added join the grid here
global_connect
source [file dirname [info script]]/check_supply.tcl

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set area  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
note [format "%-40s %8.1f um2" "core" $core_area]
note [format "%-40s %8.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * $area / $core_area}]]
note [format "%-40s %8d" "standard cells, taps excluded" $cells]
note [format "%-40s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement
note [format "%-40s %8.1f ps" "flow constraints, WNS" [sta::worst_slack -max]]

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

note [format "%-40s %8.1f ps" "func, WNS" [sta::worst_slack -max]]
note [format "%-40s %8.1f ps" "func, TNS" [sta::total_negative_slack -max]]
note [format "%-40s %8d" "func, unconstrained endpoints" $unconstrained]

# Worst slack of each port interface, against the budgets as written
foreach {interface option ports} {
  "pixel inputs"        -from pix_*
  "converter outputs"   -to   cnv_*
  "control inputs"      -from ctl_*
  "report outputs"      -to   {load_* stat_*}
  "reset input"         -from rst_n
} {
  set path [lindex [find_timing_paths $option [get_ports $ports] -path_delay max -group_path_count 1] 0]
  note [format "%-40s %8.1f ps" "func, $interface" [get_property $path slack]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

if {$unconstrained} {
  error "report_place: $unconstrained unconstrained endpoints (place_check_setup.rpt)"
}

# ----------------------------------------------------------------------
# DEF for the early sign-off and the picture
# ----------------------------------------------------------------------

write_def $::env(STRIP_BUILD)/placed.def
