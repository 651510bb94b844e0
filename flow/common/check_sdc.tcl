# ----------------------------------------------------------------------
# check_sdc.tcl                Constraints match and cover one mode
# ----------------------------------------------------------------------

# The netlist without any constraints, so that the project's SDC alone is
# judged. SIGNOFF_MODE and TEST_PINS_FREE choose the reading, and
# CHECK_DATABASE a stage after scan insertion.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "1_synth.odb"}]
read_db $::env(RESULTS_DIR)/$database

set mode  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set label [expr {$::env(TEST_PINS_FREE) ? "flow" : $mode}]
set label $label[expr {$database eq "1_synth.odb" ? "" : "_[file rootname $database]"}]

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

# Shift: the tester switches scan_en and, with the synchronizers bypassed,
# drives the resets from the clocks' source, so every scan enable pin and
# every path from a reset pin needs a setup and a hold check. Before scan
# insertion the netlist holds no scan flip-flop.
proc checked_ends {delay args} {
  set ends {}
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -unconstrained \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} {
      lappend ends [get_full_name [[$path_end path] pin]]
    }
  }
  return [lsort -unique $ends]
}

if {$mode eq "shift" && !$::env(TEST_PINS_FREE)} {
  set scan_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend scan_pins [get_pins -of_objects $cell -filter "direction == input" -quiet]
    }
  }
  set enable_pins {}
  foreach pins $scan_pins {
    foreach pin $pins {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend enable_pins $pin
      }
    }
  }
  if {$database ne "1_synth.odb" && ![llength $enable_pins]} {
    lappend faults "no scan flip-flop in $database"
  }
  set missing 0
  foreach pin $enable_pins {
    foreach delay {max min} {
      if {![llength [checked_ends $delay -to $pin]]} {
        incr missing
        if {$missing <= 10} {
          lappend faults "[get_full_name $pin] has no [dict get {max setup min hold} $delay] check"
        }
      }
    }
  }
  if {$missing > 10} {
    lappend faults "[expr {$missing - 10}] more scan enable checks missing"
  }
  puts "check_sdc: $label: [llength $enable_pins] scan enable pins"

  foreach port {rst_n reg_rst_n} {
    if {![llength [get_ports -quiet $port]]} {
      continue
    }
    set reached {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      lappend reached [get_full_name [[$path_end path] pin]]
    }
    set reached [lsort -unique $reached]
    if {![llength $reached]} {
      lappend faults "$port reaches no endpoint"
    }
    foreach delay {max min} {
      set checked [checked_ends $delay -from [get_ports $port]]
      set unchecked {}
      foreach pin $reached {
        if {$pin ni $checked} {
          lappend unchecked $pin
        }
      }
      if {[llength $unchecked]} {
        lappend faults "[llength $unchecked] of [llength $reached] endpoints from $port have no\
          [dict get {max setup min hold} $delay] check, such as [lindex $unchecked 0]"
      }
    }
    puts "check_sdc: $label: $port reaches [llength $reached] endpoints"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "check_sdc: $label: $fault"
  }
  error "check_sdc: $label: [llength $faults] constraint faults"
}
puts "check_sdc: $label: every constraint matches, no unconstrained endpoint"
