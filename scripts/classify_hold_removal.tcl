# ----------------------------------------------------------------------
# classify_hold_removal.tcl    Hold slack with one hold class removed
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] classify_load.tcl]

# CLASSIFY_GROUP names a hold class, or kept for the estimate of the
# whole layout as it stands, over the endpoints of every class
set group $::env(CLASSIFY_GROUP)
set channel [open $::env(CLASSIFY_OUT)/cells.tsv]
set cells {}
set sinks {}
set sink_group {}
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell" && [lindex $fields 4] eq "hold" && [lindex $fields 5] eq $group} {
    lappend cells [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "endpoint" && $group in [list kept [lindex $fields 1]]} {
    lappend sinks [lindex $fields 2]
    dict set sink_group [lindex $fields 2] [lindex $fields 1]
  }
}
close $channel

set instances {}
foreach name $cells {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "classify: hold cell $name of $group is not in the layout."
  }
  lappend instances [sta::db_inst_to_sta $inst]
}
# remove_buffers strips every buffer of the design when it gets none
set before [llength [$::block getInsts]]
if {$group ne "kept"} {
  if {![llength $instances]} {
    utl::error FLW 1005 "classify: no hold cells in class $group."
  }
  remove_buffers $instances
}
set gone [expr {$before - [llength [$::block getInsts]]}]

estimate_parasitics -placement

set objects {}
foreach name $sinks {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 1006 "classify: endpoint $name of $group is not in the layout."
  }
  lappend objects $pin
}

set slacks [hold_slacks $objects $::fast_scenes]

set output [open $::env(CLASSIFY_OUT)/estimate_$group.tsv w]
puts $output [join [list removed $group [llength $cells] $gone] \t]
dict for {name slack} $slacks {
  puts $output [join [list estimate $group [dict get $sink_group $name] $name [format %.2f $slack]] \t]
}
close $output
