# ----------------------------------------------------------------------
# report_stage.tcl            Top timing, clock and area after a stage
# ----------------------------------------------------------------------

# REPORT_STAGE names the saved stage (4_cts, 5_1_grt, 6_final) and
# REPORT_PARASITICS how its wires are read: placement, global_routing or
# spef. Both corners are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] clock_latency.tcl]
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

set reports $::env(REPORTS_DIR)
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

proc note {text} {
  puts $::summary $text
  puts $text
}

proc spread {times mean} {
  return [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    note [format "%-44s %8.1f ps  TNS %9.1f ps  %5d ends" "$check, $corner, WNS" $worst $total [llength $paths]]
  }
}

# Each interface, ports and partition pins alike
set interfaces [list \
  "pixel inputs"          -from [get_ports pix_*] \
  "converter outputs"     -to   [get_ports cnv_*] \
  "emitter outputs"       -to   [get_ports emit_*] \
  "partition control"     -to   [get_pins -hierarchical g_strip*/ctl_*] \
  "partition reports"     -from [get_pins -hierarchical {g_strip*/load_* g_strip*/stat_*}]]
foreach {interface option objects} $interfaces {
  foreach {check delay corner} {setup max slow hold min fast} {
    set path [lindex [find_timing_paths $option $objects -path_delay $delay -corner $corner -sort_by_slack] 0]
    note [format "%-44s %8.1f ps" "$check, $corner, $interface" [get_property $path slack]]
  }
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The top's own port registers drive the emitter bus. Those that face the
# partitions launch the control and take the reports.
set emitter_cells {}
foreach pin [get_fanin -to [get_ports emit_*] -startpoints_only -flat] {
  dict set emitter_cells [get_full_name [get_property $pin instance]] 1
}
set facing_cells {}
foreach pin [get_fanin -to [get_pins -hierarchical g_strip*/ctl_*] -startpoints_only -flat] {
  dict set facing_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanout -from [get_pins -hierarchical {g_strip*/load_* g_strip*/stat_*}] -endpoints_only -flat] {
  dict set facing_cells [get_full_name [get_property $pin instance]] 1
}

set core_pins [core_clock_pins]
set partition_pins [partition_clock_pins]
foreach corner $::env(CORNERS) {
  set times {}
  set emitter {}
  set facing {}
  foreach pin $core_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} continue
    lappend times $time
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $emitter_cells $cell]} {
      lappend emitter $time
    }
    if {[dict exists $facing_cells $cell]} {
      lappend facing $time
    }
  }
  set core_mean [mean $times]
  note [format "%-44s %8.1f ps  min %6.1f  max %6.1f  (%d registers)" "clock latency, $corner, top mean" \
    $core_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  note [format "%-44s %8.1f ps  (%d registers)" "emitter registers off the mean, $corner" \
    [spread $emitter $core_mean] [llength $emitter]]
  note [format "%-44s %8.1f ps  (%d registers)" "partition-facing registers off the mean, $corner" \
    [spread $facing $core_mean] [llength $facing]]

  # The partitions' registers as the pin arrival and their view's latency
  set liberty [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *genk_strip*]
  set offsets {}
  set pin_times {}
  foreach pin $partition_pins {
    set time [clock_arrival $pin $corner]
    lappend pin_times $time
    lappend offsets [expr {$time + [partition_latency $liberty [get_property $pin slew_max]] - $core_mean}]
  }
  note [format "%-44s %8.1f ps  min %6.1f  max %6.1f" "partition clock pins, $corner" \
    [mean $pin_times] [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]
  note [format "%-44s %8.1f to %.1f ps" "partition registers against top mean, $corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Slowest edge at a clock pin of a register, gate or partition
set slowest 0.0
foreach pin [concat [all_registers -clock_pins] $partition_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
note [format "%-44s %8.1f ps" "clock pin slew, worst corner" $slowest]

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set delay_cells 0
set clock_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]]} {
    incr delay_cells
  }
  if {[string match clk* [$inst getName]]} {
    incr clock_cells
  }
}
note [format "%-44s %8d" "standard cells, taps and fill excluded" $cells]
note [format "%-44s %8.1f um2" "standard cell area" $area]
note [format "%-44s %8d" "clock tree cells" $clock_cells]
note [format "%-44s %8d" "delay cells" $delay_cells]
note [format "%-44s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
