# ----------------------------------------------------------------------
# handoff_timing.tcl           Timing reports of one hand-off level
# ----------------------------------------------------------------------

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set reports $::env(HANDOFF_REPORTS)

if {$mode ni {func shift}} {
  error "handoff_timing: unknown mode $mode"
}
if {$corner ni {slow fast typical}} {
  error "handoff_timing: unknown corner $corner"
}

# Both checks at every corner, as sign-off reports them
set checks {setup max hold min}

# Hard macros of each level, with their count, which must be bound to a
# timing view
set macros [dict get {
  genk_strip {fakeregfile_128x64 4 fakeram7_256x32 4}
  genk_tds   {genk_strip 8}
} $level]

file mkdir $reports

proc readable {path} {
  if {![file readable $path]} {
    error "handoff_timing: cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins, which the
# reader skips with a warning each. No arc of these cells is lost.
sta::suppress_msg 1212

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty [readable $lib]
}
# The layout database, not its netlist, since the port budgets count the
# mean clock arrival without the clock pins of blocks, which only the
# database tells from registers
read_db [readable $::env(HANDOFF_DATABASE)]
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_timing: $::env(HANDOFF_DATABASE) holds [[ord::get_db_block] getName], not $level"
}

dict for {macro count} $macros {
  if {![llength [get_lib_cells -quiet */$macro]]} {
    error "handoff_timing: no timing view of $macro"
  }
  set found [llength [get_cells -quiet -filter "ref_name == $macro" *]]
  if {$found != $count} {
    error "handoff_timing: $found instances of $macro in $level, not $count"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef [readable $::env(HANDOFF_SPEF)]
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# Only a driver without loads, or a constant one, may lack parasitics
set missing {}
set annotation [open $reports/annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    error "handoff_timing: $count drivers partly without parasitics, see $reports/annotation.rpt"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set driver [get_ports $name]
    set constant 0
  } else {
    set driver [get_pins $name]
    set constant [expr {[sta::pin_sim_logic_value $driver] in {0 1}}]
  }
  # The fanout of an input port holds the port itself
  set loads [get_pins -quiet [get_fanout -from $driver -levels 1 -flat] -filter "direction == input"]
  set loads [lsearch -all -inline -not -exact [lmap load $loads {get_full_name $load}] $name]
  if {[llength $loads] && !$constant} {
    lappend missing $name
  }
}
close $annotation
if {[llength $missing]} {
  error "handoff_timing: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The committed constraints take the mode from the environment, and count
# the port budgets from the mean clock arrival of the built tree
set ::env(SIGNOFF_MODE)   $mode
set ::env(TEST_PINS_FREE) 0
set ::clock_tree_built    1
read_sdc [readable $::env(HANDOFF_SDC)]

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# The resolved constraints of this mode, budgets tied to their reference
# registers, for the next level
if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
}

# ----------------------------------------------------------------------
# Worst paths and summary
# ----------------------------------------------------------------------

set summary [open $reports/summary.rpt w]
puts $summary [format "%-11s %-6s %-7s %-6s %9s %10s %8s" level mode corner check wns_ps tns_ps failing]

foreach {check delay} $checks {
  if {![llength [find_timing_paths -path_delay $delay -group_path_count 1]]} {
    error "handoff_timing: no $check path in $level, $mode, $corner"
  }
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/$check.rpt

  set worst   [worst_slack -$delay]
  set total   [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  puts $summary [format "%-11s %-6s %-7s %-6s %9.1f %10.1f %8d" \
    $level $mode $corner $check $worst $total $failing]
}
close $summary

# Worst setup path of each budgeted port group, as the neighbouring blocks
# see it
if {$mode eq "func" && $corner eq "slow"} {
  set ports_report $reports/ports.rpt
  close [open $ports_report w]
  foreach {group direction} {pix_* from cnv_* to emit_* to} {
    set ports [get_ports -quiet $group]
    if {[llength $ports]} {
      report_checks -$direction $ports -path_delay max -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $ports_report
    }
  }
}

puts "handoff_timing: $level $mode $corner done"
