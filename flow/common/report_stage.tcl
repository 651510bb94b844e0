# ----------------------------------------------------------------------
# report_stage.tcl             Timing, clock and area after a stage
# ----------------------------------------------------------------------

# REPORT_STAGE names the saved stage (4_cts, 5_1_grt, 6_final) and
# REPORT_PARASITICS how its wires are read: placement, global_routing or
# spef. Both corners are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

set reports $::env(STRIP_BUILD)/reports
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

proc note {text} {
  global summary
  puts $summary $text
  puts $text
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner] 0] slack]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    note [format "%-40s %8.1f ps  TNS %9.1f ps  %5d ends" "$check, $corner, WNS" $worst $total [llength $paths]]
  }
}

foreach {interface option ports} {
  "pixel inputs"        -from pix_*
  "converter outputs"   -to   cnv_*
  "control inputs"      -from ctl_*
  "report outputs"      -to   {load_* stat_*}
  "reset input"         -from rst_n
} {
  set path [lindex [find_timing_paths $option [get_ports $ports] -path_delay max -corner slow] 0]
  note [format "%-40s %8.1f ps" "setup, slow, $interface" [get_property $path slack]]
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# Latency of a clock pin at a corner, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Flip-flops on the rising edge, which are the sinks of the tree. Clock
# gates and memories are not.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {[get_property $cell is_macro]} continue
  lappend registers $pin
}

# Registers of the port interfaces, the reset and scan pins aside
set inputs  [get_ports {pix_* ctl_*}]
set outputs [get_ports {cnv_* load_* stat_*}]
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}

set memory_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set memory_clocks {}
foreach pin $memory_pins {
  if {[get_property $pin is_clock]} {
    lappend memory_clocks $pin
  }
}

foreach corner $::env(CORNERS) {
  set times {}
  set port_times {}
  foreach pin $registers {
    set time [latency $pin $corner]
    if {$time eq ""} continue
    lappend times $time
    if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
      lappend port_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  note [format "%-40s %8.1f ps  min %6.1f  max %6.1f  (%d registers)" "clock latency, $corner, mean" \
    $mean $low $high [llength $times]]
  set spread [lmap time $port_times {expr {abs($time - $mean)}}]
  note [format "%-40s %8.1f ps  (%d port registers)" "port registers off the mean, $corner" \
    [tcl::mathfunc::max {*}$spread] [llength $port_times]]
  set offsets [lmap pin $memory_clocks {expr {[latency $pin $corner] - $mean}}]
  note [format "%-40s %8.1f to %.1f ps" "memory clocks against the mean, $corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Slowest edge at any clock pin of a register, gate or memory
set slowest 0.0
foreach pin [concat [all_registers -clock_pins] $memory_clocks] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
note [format "%-40s %8.1f ps" "clock pin slew, worst corner" $slowest]

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area  0.0
set cells 0
set slvt  0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]]} {
    incr delay_cells
  }
}
note [format "%-40s %8.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * $area / $core_area}]]
note [format "%-40s %8d" "standard cells, taps and fill excluded" $cells]
note [format "%-40s %8d" "delay cells" $delay_cells]
note [format "%-40s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
