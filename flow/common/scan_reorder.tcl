# ----------------------------------------------------------------------
# scan_reorder.tcl             Scan chains regrouped by clock leaf
# ----------------------------------------------------------------------

# Placement stitched each chain in a serpentine, before the clock tree
# existed, so most scan paths joined registers on different leaves and
# needed hold delay for the skew between them. Once the tree stands, each
# run of registers on one clock is reordered so that the registers of a
# leaf follow one another. A run keeps its registers, its entry and its
# exit, and the leaves keep the order in which the serpentine first met
# them.

set block [ord::get_db_block]

# Buffer or inverter, by the cell's function
proc scan_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::scan_kinds $master $kind
  }
  return [dict get $::scan_kinds $master]
}
set ::scan_kinds {}

proc scan_signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_driver {net} {
  if {$net eq "NULL" || ([llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL")} {
    return NULL
  }
  return [$net getFirstOutput]
}

# Driver of a scan input, looking back through the buffers and inverters
# that repair placed: an ITerm, or the name of the port that drives it.
# The inverters come in pairs, so a source behind an odd number is none.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] && $inversions % 2 == 0} {
        return "port:[[lindex [$net getBTerms] 0] getName]"
      }
      return NULL
    }
    set inst [$driver getInst]
    switch [scan_kind $inst] {
      buffer {
        set net [[scan_signal_input $inst] getNet]
      }
      inverter {
        incr inversions
        set net [[scan_signal_input $inst] getNet]
      }
      default {
        return [expr {$inversions % 2 ? "NULL" : $driver}]
      }
    }
  }
  return NULL
}

# Removes buffers and inverters left without loads, and those that fed
# only them
proc scan_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver [$net getFirstOutput]
  set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  if {$loads > 0 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[scan_kind $inst] eq "other"} {
    return
  }
  set input [[scan_signal_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  scan_prune $input
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ----------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------

proc scan_clock {flop} {
  return [get_name [get_property [get_pins [$flop getName]/CLK] clocks]]
}

# Every element that takes the chain (scan inputs of registers, lockup
# latches, partition scan inputs), and the register that feeds each
proc scan_links {} {
  set block [ord::get_db_block]
  set ::scan_flops {}
  set consumers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      lappend ::scan_flops $inst
      lappend consumers [$inst findITerm SI]
    } elseif {[$master getType] eq "BLOCK"} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend consumers $iterm
        }
      }
    } elseif {[string match DLL* [$master getName]]} {
      lappend consumers [$inst findITerm D]
    }
  }

  set ::scan_next {}
  set ::scan_previous {}
  foreach iterm $consumers {
    set source [scan_source $iterm]
    if {$source eq "NULL" || [string match port:* $source]} continue
    if {[[$source getMTerm] getName] ne "QN"} continue
    set from [$source getInst]
    if {[[$from getMaster] findMTerm SI] eq "NULL"} continue
    dict set ::scan_next [$from getName] $iterm
    if {[[$iterm getMTerm] getName] eq "SI"} {
      dict set ::scan_previous [[$iterm getInst] getName] [$from getName]
    }
  }
}

# Runs of registers on one clock, each in chain order
proc scan_runs {} {
  scan_links
  set block [ord::get_db_block]
  set runs {}
  foreach flop $::scan_flops {
    set name [$flop getName]
    if {[dict exists $::scan_previous $name]} {
      set before [$block findInst [dict get $::scan_previous $name]]
      if {[scan_clock $before] eq [scan_clock $flop]} continue
    }
    set run [list $flop]
    set clock [scan_clock $flop]
    while {[dict exists $::scan_next [[lindex $run end] getName]]} {
      set iterm [dict get $::scan_next [[lindex $run end] getName]]
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SI" || [scan_clock $inst] ne $clock} break
      lappend run $inst
    }
    lappend runs $run
  }
  return $runs
}

# Registers of each run, for the check after reconnection
proc scan_members {runs} {
  return [lsort [lmap run $runs {join [lsort [lmap flop $run {$flop getName}]] " "}]]
}

set runs [scan_runs]
set members [scan_members $runs]
set next $::scan_next

# ----------------------------------------------------------------------
# Reorder and reconnect
# ----------------------------------------------------------------------

# A synchronizer's first stage keeps its second stage right behind it
proc scan_units {run} {
  set units {}
  for {set index 0} {$index < [llength $run]} {incr index} {
    set flop [lindex $run $index]
    set follower [lindex $run [expr {$index + 1}]]
    if {$follower ne "" && [regexp {^(.*)\.stage1(\$.*)?$} [$flop getName] -> base]
        && [regexp "^[regsub -all {\W} $base {\\&}]\\.stage2" [$follower getName]]} {
      lappend units [list $flop $follower]
      incr index
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

set report [open $::env(REPORTS_DIR)/scan_reorder.rpt w]
set total_before 0
set total_after 0
foreach run $runs {
  set groups {}
  foreach unit [scan_units $run] {
    dict lappend groups [scan_leaf [lindex $unit 0]] $unit
  }
  set order {}
  dict for {leaf units} $groups {
    foreach unit $units {
      lappend order {*}$unit
    }
  }

  set before 0
  set after 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    incr before [expr {[scan_leaf [lindex $run $index]] ne [scan_leaf [lindex $run $index-1]]}]
    incr after  [expr {[scan_leaf [lindex $order $index]] ne [scan_leaf [lindex $order $index-1]]}]
  }
  incr total_before $before
  incr total_after $after
  puts $report [format "run from %-48s %5d registers %4d leaves  leaf changes %5d before %4d after" \
    [[lindex $run 0] getName] [llength $run] [dict size $groups] $before $after]

  set entry [[[lindex $run 0] findITerm SI] getNet]
  set last [lindex $run end]
  set exit [expr {[dict exists $next [$last getName]] ? [dict get $next [$last getName]] : "NULL"}]

  set old_nets {}
  foreach flop $order {
    set iterm [$flop findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  if {$exit ne "NULL"} {
    lappend old_nets [$exit getNet]
    $exit disconnect
  }

  set net $entry
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$exit ne "NULL"} {
    $exit connect $net
  }

  foreach name [lsort -unique [lmap old $old_nets {$old getName}]] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      scan_prune $old
    }
  }
}
puts $report "leaf changes along the chains: $total_before before, $total_after after"
close $report

# Each run must hold the same registers as before, from the same entry to
# the same exit
if {[scan_members [scan_runs]] ne $members} {
  utl::error FLW 971 "Scan chains changed their registers when regrouped by leaf."
}
utl::info FLW 970 "Scan chains regrouped by clock leaf: $total_before leaf changes before, $total_after after."
