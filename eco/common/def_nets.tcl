# ----------------------------------------------------------------------
# def_nets.tcl                DEF split into nets and the rest
# ----------------------------------------------------------------------

# A DEF as a dict: head (lines up to NETS, comments left out), order and
# nets (each net's statement as written), tail (END NETS onwards), vias
# (each VIAS statement by name).
proc def_read {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set head  {}
  set tail  {}
  set order {}
  set nets  [dict create]
  set vias  [dict create]
  set state head
  set entry {}
  foreach line $lines {
    switch -- $state {
      head {
        if {[string index $line 0] eq "#"} {
          continue
        }
        lappend head $line
        if {[regexp {^NETS \d+ ;} $line]} {
          set state nets
        } elseif {[regexp {^VIAS \d+ ;} $line]} {
          set state vias
        }
      }
      vias {
        lappend head $line
        if {[regexp {^END VIAS} $line]} {
          set state head
        } elseif {[regexp {^\s*- (\S+)} $line -> name]} {
          dict set vias $name $line
        }
      }
      nets {
        if {[regexp {^END NETS} $line]} {
          lappend tail $line
          set state tail
          continue
        }
        lappend entry $line
        if {[string index [string trimright $line] end] eq ";"} {
          set text [join $entry "\n"]
          regexp {^\s*- (\S+)} $text -> name
          if {[dict exists $nets $name]} {
            error "$file: net $name appears twice"
          }
          lappend order $name
          dict set nets $name $text
          set entry {}
        }
      }
      tail {
        lappend tail $line
      }
    }
  }
  if {$state ne "tail"} {
    error "$file: no complete NETS section"
  }
  return [dict create head $head tail $tail order $order nets $nets vias $vias]
}

# The pins of a net statement, ahead of its first option
proc def_net_pins {text} {
  regexp {^[^+]*} $text pins
  return [lsort [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $pins]]
}

# Layers and vias of a net's routing, as {layers vias}
proc def_net_routing {text} {
  set layers {}
  set vias   {}
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    return [list {} {}]
  }
  set words [regexp -all -inline {\S+} [string range $text [expr {$start + 2}] end]]
  set expect_layer 0
  foreach word $words {
    if {$word eq "+"} {
      break
    }
    if {$word in {ROUTED NEW}} {
      set expect_layer 1
      continue
    }
    if {$expect_layer} {
      dict set layers $word 1
      set expect_layer 0
      continue
    }
    if {$word in {( ) * ; RECT MASK VIRTUAL TAPER TAPERRULE STYLE} || [string is integer -strict $word]} {
      continue
    }
    dict set vias $word 1
  }
  return [list [dict keys $layers] [dict keys $vias]]
}

# The pieces of a net's routing (ROUTED and each NEW), each with its
# spaces made single
proc def_net_pieces {text} {
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    return {}
  }
  set body [string range $text [expr {$start + 8}] end]
  set plus [string first " + " $body]
  if {$plus >= 0} {
    set body [string range $body 0 $plus]
  }
  set body [string trimright [string trim $body] ";"]
  set pieces {}
  foreach piece [regexp -all -inline {(?:^|\mNEW\M)(?:(?!\mNEW\M).)*} $body] {
    regsub {^NEW\s*} [string trim $piece] {} piece
    set piece [join [regexp -all -inline {\S+} $piece] " "]
    if {$piece ne ""} {
      lappend pieces $piece
    }
  }
  return $pieces
}

# Box of one piece of routing, in database units, widened by a margin
proc def_piece_box {piece margin} {
  set words [regexp -all -inline {\S+} $piece]
  set x {}
  set y {}
  set xs {}
  set ys {}
  set index 1
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq "(" } {
      set px [lindex $words [expr {$index + 1}]]
      set py [lindex $words [expr {$index + 2}]]
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lappend xs $x
      lappend ys $y
      set index [expr {[lsearch -start $index $words ")"] + 1}]
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
      lappend xs [expr {$x + $dx1}] [expr {$x + $dx2}]
      lappend ys [expr {$y + $dy1}] [expr {$y + $dy2}]
      set index [expr {$index + 7}]
    } else {
      incr index
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
               [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
}

proc def_boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1}
}

# ----------------------------------------------------------------------
# Joints between two sets of pieces of one net
# ----------------------------------------------------------------------

# Points where a piece can join another, each as {layer x y}: the ends of
# a wire on its layer, and a via's place on the metal below and above
proc def_piece_points {piece} {
  set words [regexp -all -inline {\S+} $piece]
  set layer [lindex $words 0]
  if {![regexp {^M(\d+)$} $layer -> level] || "RECT" in $words} {
    return {}
  }
  set points {}
  set x {}
  set y {}
  set index 1
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq "("} {
      set px [lindex $words [expr {$index + 1}]]
      set py [lindex $words [expr {$index + 2}]]
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lappend points [list M$level $x $y]
      set index [expr {[lsearch -start $index $words ")"] + 1}]
    } elseif {[string is integer -strict $word]} {
      incr index
    } else {
      # A via at the last point: that point is on the metal above too
      if {[llength $points]} {
        incr level
        lappend points [list M$level $x $y]
      }
      incr index
    }
  }
  return $points
}

# A straight wire of two points, as {layer x1 y1 x2 y2}, or empty for any
# other piece
proc def_piece_wire {piece} {
  set number {(-?\d+|\*)}
  if {![regexp "^(M\\d+) \\( $number $number \\) \\( $number $number \\)\$" $piece -> layer x1 y1 x2 y2]} {
    return {}
  }
  if {$x2 eq "*"} { set x2 $x1 }
  if {$y2 eq "*"} { set y2 $y1 }
  if {$x1 eq "*" || $y1 eq "*" || ($x1 != $x2 && $y1 != $y2)} {
    return {}
  }
  return [list $layer $x1 $y1 $x2 $y2]
}

# The pieces with each straight wire split at every point that lies on
# its centre line strictly between its ends, on its layer. The net's
# shapes stay as they are, since each part keeps the wire's width and
# extension. Extraction joins two pieces at a common point only, not
# where one ends inside the other.
proc def_split_pieces {pieces points} {
  set result {}
  foreach piece $pieces {
    set wire [def_piece_wire $piece]
    if {$wire eq ""} {
      lappend result $piece
      continue
    }
    lassign $wire layer x1 y1 x2 y2
    set vertical [expr {$x1 == $x2}]
    set low  [expr {$vertical ? min($y1, $y2) : min($x1, $x2)}]
    set high [expr {$vertical ? max($y1, $y2) : max($x1, $x2)}]
    set cuts {}
    foreach point $points {
      lassign $point player px py
      if {$player ne $layer} {
        continue
      }
      if {$vertical && $px == $x1 && $py > $low && $py < $high} {
        dict set cuts $py 1
      } elseif {!$vertical && $py == $y1 && $px > $low && $px < $high} {
        dict set cuts $px 1
      }
    }
    if {![dict size $cuts]} {
      lappend result $piece
      continue
    }
    set stops [concat $low [lsort -integer [dict keys $cuts]] $high]
    for {set index 0} {$index < [llength $stops] - 1} {incr index} {
      set from [lindex $stops $index]
      set to   [lindex $stops [expr {$index + 1}]]
      if {$vertical} {
        lappend result "$layer ( $x1 $from ) ( * $to )"
      } else {
        lappend result "$layer ( $from $y1 ) ( $to * )"
      }
    }
  }
  return $result
}

# Centre-line box of a straight wire from def_piece_wire
proc def_wire_box {wire} {
  lassign $wire layer x1 y1 x2 y2
  list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}
