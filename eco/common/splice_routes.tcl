# ----------------------------------------------------------------------
# splice_routes.tcl           Patch nets' wiring into the patched DEF
# ----------------------------------------------------------------------

# tclsh splice_routes.tcl PATCHED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF
source [file join [file dirname [info script]] def_nets.tcl]
lassign $argv patched_file routed_file list_file output_file

set patched [def_read $patched_file]
set routed  [def_read $routed_file]

set channel [open $list_file]
set patch_nets [split [string trim [read $channel]] "\n"]
close $channel

# Net statements
# A patch net takes the scratch session's statement whole, once its
# pins are seen to be the same in both.
set nets [dict get $patched nets]
set spliced 0
foreach name $patch_nets {
  if {![dict exists $nets $name]} {
    continue
  }
  if {![dict exists $routed nets $name]} {
    puts stderr "splice: net $name is missing from $routed_file"
    exit 1
  }
  set text [dict get $routed nets $name]
  if {[def_net_pins $text] ne [def_net_pins [dict get $nets $name]]} {
    puts stderr "splice: net $name has other pins in $routed_file"
    exit 1
  }
  dict set nets $name $text
  incr spliced
}

# Vias
# The router may define vias of its own, which go into the VIAS section
set head [dict get $patched head]
set new_vias {}
dict for {name text} [dict get $routed vias] {
  if {![dict exists $patched vias $name]} {
    lappend new_vias $text
  }
}
if {[llength $new_vias]} {
  set end [lsearch -regexp $head {^END VIAS}]
  set start [lsearch -regexp $head {^VIAS \d+ ;}]
  if {$end < 0} {
    puts stderr "splice: $patched_file has no VIAS section for [llength $new_vias] new vias"
    exit 1
  }
  set count [expr {[dict size [dict get $patched vias]] + [llength $new_vias]}]
  set head [lreplace $head $end $end {*}$new_vias "END VIAS"]
  set head [lreplace $head $start $start "VIAS $count ;"]
}

set channel [open $output_file w]
puts $channel [join $head "\n"]
foreach name [dict get $patched order] {
  puts $channel [dict get $nets $name]
}
puts -nonewline $channel [join [dict get $patched tail] "\n"]
close $channel

puts [format "%-32s %6d" "nets spliced" $spliced]
puts [format "%-32s %6d" "vias added" [llength $new_vias]]
