# ----------------------------------------------------------------------
# emit_east_trial.tcl         Emitter bus at the east edge, timed
# ----------------------------------------------------------------------

# A copy of the routed base in memory only: the emit_cmd pins move to the
# north end of the east edge, the bus is repeated across the north band,
# and its paths are timed against the unchanged 556 ps budget. Nothing
# is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

set report [open $::env(TRIAL_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc emit_slack {} {
  set path [lindex [find_timing_paths -to [get_ports emit_*] -path_delay max -corner slow -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Wires are estimated alike before and after the move
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [emit_slack] slack endpoint
note [format "%-40s %8.1f ps  at %s" "base, west edge, emit_cmd setup" $slack $endpoint]

# ----------------------------------------------------------------------
# Pins to the east edge
# ----------------------------------------------------------------------

# The same M4 tracks and order as at the west edge, from the north end
set pitch 0.384
set pin_length 0.4
set names {}
foreach bterm [$block getBTerms] {
  if {[string match emit_cmd* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set y [expr {$die_height - 2.0}]
foreach name [lsort -dictionary $names] {
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y - $pitch}]
}

# ----------------------------------------------------------------------
# Repeaters in the north band
# ----------------------------------------------------------------------

# Fillers make way for the repeaters. The bus is repaired for slew and
# length, then for setup, and legalized in the band's rows. The weakest
# buffers are barred, since repair for slew alone strings BUFx2 cells at
# about 1 ps/um along the bus.
remove_fillers
estimate_parasitics -placement
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_*}]
repair_design
repair_timing -setup
detailed_placement

estimate_parasitics -placement
lassign [emit_slack] slack endpoint
note [format "%-40s %8.1f ps  at %s" "trial, east edge, emit_cmd setup" $slack $endpoint]

# Repeaters east of the west region, and where they stand
set geometry [saved_geometry]
set band_floor [expr {$die_height - [dict get $geometry north]}]
set west_edge [dict get $geometry west]
set repeaters 0
set outside 0
foreach cell [get_fanin -to [get_ports emit_*] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[microns $x] < $west_edge} continue
  incr repeaters
  if {[microns $y] < $band_floor} {
    incr outside
  }
}
note [format "%-40s %8d  (%d below the north band)" "repeaters on the emitter bus" $repeaters $outside]

report_checks -to [get_ports emit_*] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(TRIAL_REPORT)
close $report
