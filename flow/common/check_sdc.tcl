# ----------------------------------------------------------------------
# check_sdc.tcl                Constraints match and cover one mode
# ----------------------------------------------------------------------

# The netlist without any constraints, so that the project's SDC alone is
# judged. SIGNOFF_MODE and TEST_PINS_FREE choose the reading.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set mode  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set label [expr {$::env(TEST_PINS_FREE) ? "flow" : $mode}]

# Object queries note every pattern that finds nothing
set misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::matched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::matched_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::misses "COMMAND $args"
    }
    return $found
  }]
}

source $::env(SDC_FILE)

set faults {}
foreach miss $misses {
  lappend faults "$miss matches nothing"
}

# Unconstrained endpoints, one indented line each in check_setup's list.
# Shift holds test_mode at 1, where the timer passes no edge through the
# clock gates, so gated registers are judged in the other readings only.
if {$mode ne "shift"} {
  set file [file join $::env(REPORTS_DIR) check_setup_$label.txt]
  check_setup -verbose -unconstrained_endpoints > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+\S} $line]} {
      incr count
    }
  }
  close $channel
  if {$count} {
    lappend faults "$count unconstrained endpoints ([file tail $file])"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "check_sdc: $label: $fault"
  }
  error "check_sdc: $label: [llength $faults] constraint faults"
}
puts "check_sdc: $label: every constraint matches, no unconstrained endpoint"
