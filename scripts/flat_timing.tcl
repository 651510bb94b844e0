# ----------------------------------------------------------------------
# flat_timing.tcl              Top and partitions timed as one design
# ----------------------------------------------------------------------

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top_clock $::env(FLAT_TOP_CLOCK)
set reports   $::env(FLAT_REPORTS)

if {$mode ni {func shift}} {
  error "flat_timing: unknown mode $mode"
}
if {$top_clock ni {propagated ideal}} {
  error "flat_timing: top clock must be propagated or ideal, not $top_clock"
}
file mkdir $reports

proc readable {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins, which the
# reader skips with a warning each. No arc of these cells is lost.
sta::suppress_msg 1212

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty [readable $lib]
}

read_verilog [readable $::env(FLAT_STRIP_NETLIST)]
read_verilog [readable $::env(FLAT_TOP_NETLIST)]
link_design genk_tds

set partition_count 8
set partitions [get_cells -filter "ref_name == genk_strip" *]
if {[llength $partitions] != $partition_count} {
  error "flat_timing: [llength $partitions] partitions in the top, not $partition_count"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef [readable $::env(FLAT_TOP_SPEF)]
foreach partition $partitions {
  set path [string map {[ \\[ ] \\]} [get_full_name $partition]]
  read_spef -path $path [readable $::env(FLAT_STRIP_SPEF)]
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# Only a driver without loads, or a constant one, may lack parasitics
set missing {}
set annotation [open $reports/annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    error "flat_timing: $count drivers partly without parasitics, see $reports/annotation.rpt"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set driver [get_ports $name]
    set constant 0
  } else {
    set driver [get_pins $name]
    set constant [expr {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1}}]
  }
  if {[llength $driver] != 1} {
    error "flat_timing: cannot find the driver $name of $reports/annotation.rpt"
  }
  set loads 0
  foreach pin [get_fanout -from $driver -levels 1 -flat] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  if {$loads && !$constant} {
    lappend missing $name
  }
}
close $annotation
if {[llength $missing]} {
  error "flat_timing: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC counts port budgets from the mean arrival once the tree is
# built, and from the clock edge before
set ::env(SIGNOFF_MODE)   $mode
set ::env(TEST_PINS_FREE) 0
set ::clock_tree_built    [expr {$top_clock eq "propagated"}]
read_sdc [readable $::env(FLAT_SDC)]

# Arrival of a register clock pin, midway between early and late. With
# an ideal top clock, the top's registers sit at the ideal latency.
proc arrival {pin} {
  global top_clock ideal_latency
  if {$top_clock eq "ideal" && ![in_partition $pin]} {
    return [list $ideal_latency $ideal_latency $ideal_latency]
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat_timing: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc in_partition {pin} {
  expr {[regexp {^g_strip\[\d+\]\.u_strip/} [get_full_name $pin]]}
}

# Before the top's tree is built, the top's clock network is ideal up to
# the partitions' clock pins and propagated inside them. The ideal
# latency of every clock is set to the partitions' mean arrival, which is
# where the top's tree must place the top's own registers.
if {$top_clock eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
} else {
  set clock_port [get_ports clk]
  set roots {}
  foreach partition $partitions {
    set clock_pin [get_pins -of_objects $partition -filter "name == clk"]
    lappend roots {*}[get_pins [get_fanout -from $clock_pin -levels 1 -flat] -filter "direction == input"]
  }
  set_propagated_clock $roots

  # The unbuilt clock net carries the port driver's delay into hundreds of
  # loads, so the partitions' roots are given none of it
  foreach root $roots {
    set_assigned_delay -net -from $clock_port -to $root 0
  }

  # The ideal slew, at the top's registers and at the partitions' clock
  # pins, is the mean slew at the partitions' registers
  set slews {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[in_partition $pin]} {
      lappend slews [get_property $pin slew_max_rise]
    }
  }
  set ideal_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set_assigned_transition $ideal_slew $roots
  set_clock_transition $ideal_slew [all_clocks]

  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[in_partition $pin]} {
      set sum [expr {$sum + [lindex [arrival $pin] 2]}]
      incr count
    }
  }
  set ideal_latency [expr {$sum / $count}]
  set_clock_latency $ideal_latency [all_clocks]
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set boundary [get_pins -of_objects $partitions]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -digits 1 > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -digits 1 > $reports/boundary_hold.rpt

# Slack, start and end of the worst path through a partition's pins
proc boundary_path {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
  if {![llength $ends]} {
    error "flat_timing: no $side path crosses a partition boundary"
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
  list [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set summary [open $reports/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "top_clock\t$top_clock"
puts $summary "setup_wns_ps\t[format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps\t[format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps\t[format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps\t[format %.1f [total_negative_slack -min]]"
lassign [boundary_path max $boundary] slack start end
puts $summary "boundary_setup_ps\t$slack"
puts $summary "boundary_setup_path\t$start -> $end"
lassign [boundary_path min $boundary] slack start end
puts $summary "boundary_hold_ps\t$slack"
puts $summary "boundary_hold_path\t$start -> $end"
close $summary

# ----------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------

# Registers that take a port's data, or drive a port, seen flat. A pixel
# or converter port reaches its partition's registers through the top.
proc register_clock {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set cell [get_cells -of_objects $pin]
  set clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock] == 1} {
    return $clock
  }

  # A clock gate's enable is an endpoint too, but no register
  if {[get_property $cell is_clock_gate]} {
    return ""
  }
  error "flat_timing: [get_full_name $pin] has no single register clock pin"
}

proc port_registers {group clock pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set register [register_clock $pin]
    if {$register ne ""} {
      dict set found [get_full_name $register] [list $group $clock $register]
    }
  }
  if {![dict size $found]} {
    error "flat_timing: no $group registers found"
  }
  return $found
}

set groups [dict merge \
  [port_registers pix     clk     [get_fanout -from [get_ports pix_*] -endpoints_only -flat]] \
  [port_registers cnv     clk     [get_fanin -to [get_ports cnv_*] -startpoints_only -flat]] \
  [port_registers emit    clk     [get_fanin -to [get_ports emit_*] -startpoints_only -flat]] \
  [port_registers reg_in  reg_clk [get_fanout -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
                                     -endpoints_only -flat]] \
  [port_registers reg_out reg_clk [get_fanin -to [get_ports {reg_ack reg_rdata*}] -startpoints_only -flat]]]

set arrivals [open $reports/clock_arrivals.tsv w]
puts $arrivals "# top_clock\t$top_clock"
foreach clock {clk reg_clk} {
  if {$top_clock eq "propagated"} {
    set mean [mean_clock_arrival $clock]
  } else {
    set mean $ideal_latency
  }
  set deepest ""
  set insertion -1.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [lindex [arrival $pin] 2]
    if {$time > $insertion} {
      set insertion $time
      set deepest [get_full_name $pin]
    }
  }
  puts $arrivals "# mean\t$clock\t[format %.2f $mean]"
  puts $arrivals "# insertion\t$clock\t[format %.2f $insertion]\t$deepest"
}
puts $arrivals "group\tclock\tlevel\tregister\tearly_ps\tlate_ps\tarrival_ps"
dict for {name entry} $groups {
  lassign $entry group clock pin
  set level [expr {[in_partition $pin] ? [lindex [split $name /] 0] : "top"}]
  lassign [arrival $pin] early late middle
  puts $arrivals [join [list $group $clock $level $name \
                          [format %.2f $early] [format %.2f $late] [format %.2f $middle]] \t]
}
close $arrivals
puts "flat_timing: $mode $corner done"
