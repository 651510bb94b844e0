# ----------------------------------------------------------------------
# spare_paths.tcl             Timing through the cells of a patch
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] meco_patch.tcl]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block  [ord::get_db_block]
set report [open $::env(MECO_TIMING_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc worst {delay corner args} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# ----------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------

# Setup may lose at most 5 ps against the start, and hold keeps 5 ps
set start_slack {}
set channel [open $::env(MECO_START_SLACK)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line check corner slack
  dict set start_slack $check $corner $slack
}
close $channel

note [format "%-6s %-5s %10s %10s %10s  %s" check corner start revision limit verdict]
set missed 0
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set slack [worst $delay $corner]
    set before [dict get $start_slack $check $corner]
    if {$check eq "setup"} {
      set limit [expr {$before - 5.0}]
    } else {
      set limit 5.0
    }
    set verdict [expr {$slack >= $limit ? "met" : "missed"}]
    if {$verdict eq "missed"} {
      incr missed
    }
    note [format "%-6s %-5s %10.1f %10.1f %10.1f  %s" $check $corner $before $slack $limit $verdict]
  }
}

# ----------------------------------------------------------------------
# Paths through each output of a patched cell
# ----------------------------------------------------------------------

note ""
note [format "%-40s %-4s %-5s %10s %10s" cell pin corner setup hold]
set pins {}
foreach name [meco_patch_cells $::env(MECO_PATCH)] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    lappend pins $pin
    foreach corner $::env(CORNERS) {
      set setup [worst max $corner -through $pin]
      set hold  [worst min $corner -through $pin]
      note [format "%-40s %-4s %-5s %10s %10s" $name [[$iterm getMTerm] getName] $corner \
        [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] \
        [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
    }
  }
}
close $report

foreach pin $pins {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -through $pin -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $::env(MECO_TIMING_REPORT)
    }
  }
}

if {$missed} {
  puts "spare_paths: $missed level figures miss their limit"
}
