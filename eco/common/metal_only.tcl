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
set nets   [meco_apply_patch $patch $block]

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

# A net left with no pin is removed, so that the netlist keeps no
# floating wire
set list [open $::env(MECO_NETS) w]
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  note [format "  %-50s %3d pins" $name $pins]
  puts $list $name
  if {$pins == 0} {
    odb::dbNet_destroy $net
  }
}
close $list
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
