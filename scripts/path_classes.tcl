# ----------------------------------------------------------------------
# path_classes.tcl             Worst setup path of each path class
# ----------------------------------------------------------------------

# CLASS_STAGE names the saved stage (3_place or 5_1_grt) and CLASS_LIST
# the classes, as name, -from, -to or -within, and a pattern of register
# data pins (pins), ports (ports), macro pins (macro) or cells (cells). Placement is read with
# ideal clocks, as the flow times it, and global routing with the tree.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLASS_STAGE)
load_design $stage.odb $stage.sdc

if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-22s %9s  %-48s %s" class "slack ps" startpoint endpoint]

foreach {name side kind pattern} $::env(CLASS_LIST) {
  switch $kind {
    pins  { set objects [get_pins $pattern] }
    ports { set objects [get_ports $pattern] }
    macro { set objects [get_pins -of_objects [get_cells $pattern]] }
    cells { set objects [get_cells $pattern] }
  }
  if {![llength $objects]} {
    utl::error FLW 970 "Class $name: nothing matches $pattern."
  }
  # -within: from the registers of the pattern to the same registers
  if {$side eq "-within"} {
    set path [lindex [find_timing_paths -from $objects -to $objects -path_delay max -corner slow -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths $side $objects -path_delay max -corner slow -sort_by_slack] 0]
  }
  if {$path eq ""} {
    utl::error FLW 971 "Class $name: no timed path."
  }
  puts $report [format "%-22s %9.1f  %-48s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
