# ----------------------------------------------------------------------
# metal_only.tcl              Patch applied to the routed revision
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source [file join [file dirname [info script]] meco_patch.tcl]
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(MECO_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# ----------------------------------------------------------------------
# Slack of the start
# ----------------------------------------------------------------------

# Worst slack of the revision that the patch starts from, with its
# sign-off parasitics, for the comparison after the patch
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_SPEF)
}
set slack [open $::env(MECO_START_SLACK) w]
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $slack [format "%-6s %-5s %9.1f" $check $corner [get_property $path slack]]
  }
}
close $slack

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set before [cell_snapshot $block]
set patch  [meco_read_patch $::env(MECO_PATCH) $block]

# Pins of the existing nets that the patch touches, before the patch,
# and the boxes of the pins that it cuts
set old_pins {}
set cut_boxes {}
foreach table {connects cuts} {
  dict for {key entry} [dict get $patch $table] {
    set name [lindex $entry 2]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $old_pins $name]} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
      dict set old_pins $name $pins
    }
  }
}
dict for {key entry} [dict get $patch cuts] {
  set box [[lindex $entry 1] getBBox]
  dict lappend cut_boxes [lindex $entry 2] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nets wired above the patch's top layer keep their wiring, since those
# layers stay as they are
proc wired_above {net top} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set limit [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $limit} {
      return 1
    }
  }
  return 0
}

set nets [meco_apply_patch $patch $block]

note [format "%-32s %6d" "spares used" [dict size [dict get $patch uses]]]
note [format "%-32s %6d" "new nets" [dict size [dict get $patch new_nets]]]
note [format "%-32s %6d" "pins cut" [dict size [dict get $patch cuts]]]
note [format "%-32s %6d" "pins connected" [dict size [dict get $patch connects]]]

# Cells stay exactly as placed
set after [cell_snapshot $block]
set changed 0
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    note "removed  $name"
    incr changed
  } elseif {[dict get $after $name] ne $cell} {
    note "changed  $name  [dict get $after $name]  was  $cell"
    incr changed
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    note "added    $name"
    incr changed
  }
}
note [format "%-32s %6d" "cells added, removed, moved or resized" $changed]
if {$changed} {
  close $report
  utl::error FLW 720 "The patch changed $changed cells."
}

# ----------------------------------------------------------------------
# Wires of the patch nets
# ----------------------------------------------------------------------

# A net that only gains pins keeps its wiring, which may reach M5 and
# above, and gets a branch to each new pin from its remaining pin nearest
# to them. So does a net that loses pins but is wired above the patch's
# top layer, whose pieces on each cut pin are trimmed in the splice.
# Every other patch net is routed anew. A net left with no pin is
# removed, so that the netlist keeps no floating wire.
set list     [open $::env(MECO_NETS) w]
set branches [open $::env(MECO_BRANCHES) w]
set trims    [open $::env(MECO_TRIMS) w]
foreach name $nets {
  set net [$block findNet $name]
  set kept 0
  set new_pins {}
  set stays {}
  if {[dict exists $old_pins $name] && [$net getWire] ne "NULL"} {
    set kept 1
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      if {$key ni [dict get $old_pins $name]} {
        lappend new_pins $iterm
      }
    }
    foreach key [dict get $old_pins $name] {
      set iterm [[$block findInst [lindex $key 0]] findITerm [lindex $key 1]]
      if {[$iterm getNet] eq $net} {
        lappend stays $key
      } elseif {![wired_above $net $::env(MECO_TOP_LAYER)]} {
        set kept 0
      }
    }
  }
  if {$kept && [dict exists $cut_boxes $name]} {
    set stay_boxes {}
    foreach key $stays {
      set box [[[$block findInst [lindex $key 0]] findITerm [lindex $key 1]] getBBox]
      lappend stay_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend stay_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $trims [list $name [dict get $cut_boxes $name] $stay_boxes]
    note [format "  %-50s cut pins trimmed, wiring above %s kept" $name $::env(MECO_TOP_LAYER)]
  }
  if {!$kept} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {[llength $new_pins]} {
    set x 0
    set y 0
    foreach iterm $new_pins {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
    }
    set anchor {}
    set best {}
    foreach key $stays {
      set box [[[$block findInst [lindex $key 0]] findITerm [lindex $key 1]] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set anchor $key
      }
    }
    set line [list $name {*}$anchor]
    foreach iterm $new_pins {
      lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    puts $branches $line
    note [format "  %-50s branch from %s" $name [join $anchor /]]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  note [format "  %-50s %3d pins" $name $pins]
  puts $list $name
  if {$pins == 0} {
    odb::dbNet_destroy $net
  }
}
close $list
close $branches
close $trims
note [format "%-32s %6d" "patch nets" [llength $nets]]

# Cells and nets under dont_touch, since the DEF does not carry the flag
set held [open $::env(MECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $held "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $held "net [$net getName]"
  }
}
close $held

write_def $::env(MECO_DEF)
close $report
