# ----------------------------------------------------------------------
# splice_routes.tcl           Patch nets' wiring into the patched DEF
# ----------------------------------------------------------------------

# tclsh splice_routes.tcl PATCHED_DEF ROUTED_DEF NET_LIST BRANCH_LIST TRIM_LIST LAYERS OUTPUT_DEF
source [file join [file dirname [info script]] def_nets.tcl]
lassign $argv patched_file routed_file list_file branch_file trim_file allowed_layers output_file

set patched [def_read $patched_file]
set routed  [def_read $routed_file]

set channel [open $list_file]
set patch_nets [split [string trim [read $channel]] "\n"]
close $channel

set channel [open $branch_file]
set branches {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line ne ""} {
    dict set branches [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel

set channel [open $trim_file]
set trims {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line ne ""} {
    dict set trims [lindex $line 0] [lrange $line 1 2]
  }
}
close $channel

# Net statements
# A patch net takes the scratch session's statement whole, once its
# pins are seen to be the same in both. A net that keeps its wiring gets
# its branch's wiring added to its own.
set nets [dict get $patched nets]
set spliced 0
foreach name $patch_nets {
  if {![dict exists $nets $name]} {
    continue
  }
  if {[dict exists $branches $name] || [dict exists $trims $name]} {
    set own [dict get $nets $name]
    set from [string first "+ ROUTED" $own]
    if {$from < 0} {
      puts stderr "splice: $name keeps no wiring"
      exit 1
    }
    set pieces {}
    # A cut pin loses the M1 pieces and the vias that land on it. The
    # wire above it stays, ending over the pin, so that no mask above M1
    # loses a piece that another part of the net needs.
    foreach piece [def_net_pieces $own] {
      set box [def_piece_box $piece 0]
      set on_cut 0
      if {[dict exists $trims $name] && [regexp {^M1 |VIA12$} $piece]} {
        foreach cut [lindex [dict get $trims $name] 0] {
          if {[def_boxes_touch $box $cut]} {
            set on_cut 1
          }
        }
      }
      if {!$on_cut} {
        lappend pieces $piece
      }
    }

    # A piece that the net already holds, such as the via onto the anchor
    # pin, is left out, since a second copy of a cut shorts on itself
    if {[dict exists $branches $name]} {
      set branch "meco_branch_$name"
      if {![dict exists $routed nets $branch]} {
        puts stderr "splice: branch $branch is missing from $routed_file"
        exit 1
      }
      set extra [dict get $routed nets $branch]
      foreach pin [def_net_pins $extra] {
        if {$pin ni [def_net_pins $own]} {
          puts stderr "splice: branch $branch has pin $pin, which $name lacks"
          exit 1
        }
      }
      # Each side is split where the other meets it, so that extraction
      # joins the branch to the kept wiring at common points
      set added [def_net_pieces $extra]
      set kept_points  [concat {*}[lmap piece $pieces {def_piece_points $piece}]]
      set added_points [concat {*}[lmap piece $added {def_piece_points $piece}]]
      set pieces [def_split_pieces $pieces $added_points]
      set added  [def_split_pieces $added $kept_points]
      # Two wires of the two sides that touch on one layer must now share
      # a point or be the same piece; a branch that meets the kept wiring
      # only on the anchor pin is joined through the pin
      foreach piece $added {
        set wire [def_piece_wire $piece]
        if {$wire eq "" || $piece in $pieces} {
          continue
        }
        set own_points [def_piece_points $piece]
        foreach other $pieces {
          set kept [def_piece_wire $other]
          if {$kept eq "" || [lindex $kept 0] ne [lindex $wire 0]} {
            continue
          }
          if {![def_boxes_touch [lrange [def_wire_box $wire] 0 3] [lrange [def_wire_box $kept] 0 3]]} {
            continue
          }
          set common 0
          foreach point [def_piece_points $other] {
            if {$point in $own_points} {
              set common 1
            }
          }
          if {!$common} {
            puts stderr "splice: branch piece '$piece' of $name touches '$other' at no common point"
            exit 1
          }
        }
      }
      foreach piece $added {
        if {$piece ni $pieces} {
          lappend pieces $piece
        }
      }
    }
    dict set nets $name "[string trimright [string range $own 0 [expr {$from - 1}]]]\n      + ROUTED [join $pieces "\n      NEW "] ;"
    incr spliced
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
