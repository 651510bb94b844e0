# ----------------------------------------------------------------------
# clock_latency.tcl           Clock arrival measures for the top
# ----------------------------------------------------------------------

# Arrival of a clock's rise at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {[string is double -strict $rise_early]} {
    return [expr {($rise_early + $rise_late) / 2}]
  }
  if {[string is double -strict $fall_early]} {
    return [expr {($fall_early + $fall_late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's rising-edge flip-flops on a clock. Clock gates
# and the partitions are no sinks of the top's tree.
proc core_clock_pins {{clock clk}} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc core_arrivals {corner {clock clk}} {
  set times {}
  foreach pin [core_clock_pins $clock] {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc partition_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == genk_strip" *] -filter "name == clk"]
}

# ----------------------------------------------------------------------
# Partition latency from its timing view
# ----------------------------------------------------------------------

# Table of a timing group of the clock pin, interpolated at an input slew
proc liberty_table_value {text template values slew} {
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    utl::error FLW 990 "No template $template in the partition's timing view."
  }
  set index  [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} break
  }
  set i [expr {min($i, $last - 1)}]
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The partition's register latency behind its clock pin: the middle of
# the shortest and longest clock tree paths that its view gives for a
# rising edge
proc partition_latency {liberty slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    utl::error FLW 991 "No clock pin in $liberty."
  }
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      utl::error FLW 992 "No $kind in $liberty."
    }
    lappend latency [liberty_table_value $text $template $values $slew]
  }
  return [mean $latency]
}
