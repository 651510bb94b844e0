# ----------------------------------------------------------------------
# report_flat.tcl             Flat clock arrival and slack, both levels
# ----------------------------------------------------------------------

# The top's and the partition's final netlists are linked into one
# design, with each level's extracted parasitics, and timed in the mode
# that SIGNOFF_MODE names (func by default).
source [file join [file dirname [info script]] clock_latency.tcl]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  foreach liberty [concat $libraries $::env(STRIP_MEMORY_LIBS)] {
    if {![string match *genk_strip* $liberty]} {
      read_liberty -corner $corner $liberty
    }
  }
}

read_verilog $::env(STRIP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design genk_tds

set partitions [get_cells -filter "ref_name == genk_strip" *]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_PARASITICS)
  foreach partition $partitions {
    read_spef -corner $corner -path [get_full_name $partition] $::env(STRIP_PARASITICS)
  }
}

set ::env(TEST_PINS_FREE) 0
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set summary [open $::env(FLAT_REPORT) w]
proc note {text} {
  puts $::summary $text
  puts $text
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    note [format "%-48s %8.1f ps  at %s" "$check, $corner, worst" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------

# Port registers: the partitions' pixel and converter registers, and the
# top's emitter registers
set port_cells {}
foreach pin [get_fanout -from [get_ports pix_*] -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {cnv_* emit_*}] -startpoints_only -flat] {
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}

set top_pins {}
set strip_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
  set cell [get_property $pin instance]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} continue
  if {[string match {g_strip*} [get_full_name $pin]]} {
    lappend strip_pins $pin
  } else {
    lappend top_pins $pin
  }
}

foreach corner $::env(CORNERS) {
  set top_times [lmap pin $top_pins {clock_arrival $pin $corner}]
  set top_mean [mean $top_times]
  set strip_times [lmap pin $strip_pins {clock_arrival $pin $corner}]
  note [format "%-48s %8.1f ps  min %6.1f  max %6.1f  (%d)" "$corner, top registers" \
    $top_mean [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] [llength $top_times]]
  note [format "%-48s %8.1f ps  min %6.1f  max %6.1f  (%d)" "$corner, partition registers" \
    [mean $strip_times] [tcl::mathfunc::min {*}$strip_times] [tcl::mathfunc::max {*}$strip_times] \
    [llength $strip_times]]

  # Each group of port registers against the top's mean, which the port
  # budgets count from
  set groups {}
  foreach pin [concat $top_pins $strip_pins] time [concat $top_times $strip_times] {
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $port_cells $name]} continue
    set group [expr {[regexp {^g_strip\[(\d+)\]} $name -> index] ? "partition $index" : "top"}]
    dict lappend groups $group $time
  }
  set worst 0.0
  set latest 0.0
  foreach group [lsort -dictionary [dict keys $groups]] {
    set times [dict get $groups $group]
    set low  [expr {[tcl::mathfunc::min {*}$times] - $top_mean}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $top_mean}]
    set worst  [expr {max($worst, abs($low), abs($high))}]
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    note [format "%-48s %+8.1f to %+6.1f ps  (%d)" "$corner, $group port registers against top mean" \
      $low $high [llength $times]]
  }
  note [format "%-48s %8.1f ps" "$corner, port registers, farthest from top mean" $worst]
  note [format "%-48s %8.1f ps" "$corner, port registers, latest arrival" $latest]
}
close $summary
