# ----------------------------------------------------------------------
# compare_wiring.tcl          Wiring of a revision against its start
# ----------------------------------------------------------------------

# tclsh compare_wiring.tcl START_DEF RESULT_DEF NET_LIST LAYERS VIAS
# Every net outside the list must be written exactly as in the start,
# and so must every other section but VIAS, which may only grow. The
# patch nets may use only the given layers and vias.
source [file join [file dirname [info script]] def_nets.tcl]
lassign $argv start_file result_file list_file allowed_layers allowed_vias

set start  [def_read $start_file]
set result [def_read $result_file]

set channel [open $list_file]
set patch_nets {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set patch_nets $name 1
}
close $channel

set faults 0
proc fault {text} {
  incr ::faults
  if {$::faults <= 20} {
    puts "  $text"
  }
}

# ----------------------------------------------------------------------
# Sections other than NETS and VIAS
# ----------------------------------------------------------------------

proc plain_lines {head} {
  set lines {}
  set in_vias 0
  foreach line $head {
    if {[regexp {^VIAS \d+ ;} $line]} {
      set in_vias 1
    }
    if {!$in_vias && ![regexp {^NETS \d+ ;} $line]} {
      lappend lines $line
    }
    if {[regexp {^END VIAS} $line]} {
      set in_vias 0
    }
  }
  return $lines
}

# A group lists its members in no fixed order, and reading the DEF back
# reorders them, so each group is compared as a sorted set
proc group_lines {tail} {
  set lines {}
  set in_groups 0
  set text ""
  foreach line $tail {
    if {[regexp {^GROUPS \d+ ;} $line]} {
      set in_groups 1
      lappend lines $line
      continue
    }
    if {$in_groups && [regexp {^END GROUPS} $line]} {
      foreach statement [split $text ";"] {
        set words [regexp -all -inline {\S+} $statement]
        if {![llength $words]} {
          continue
        }
        set end [lsearch -exact $words +]
        if {$end < 0} {
          set end [llength $words]
        }
        set members [lsort [lrange $words 2 [expr {$end - 1}]]]
        lappend lines [join [concat [lrange $words 0 1] $members [lrange $words $end end]] " "]
      }
      set in_groups 0
    }
    if {$in_groups} {
      append text " " $line
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set start_lines  [concat [plain_lines [dict get $start head]] [group_lines [dict get $start tail]]]
set result_lines [concat [plain_lines [dict get $result head]] [group_lines [dict get $result tail]]]
set differing 0
foreach old $start_lines new $result_lines {
  if {$old ne $new} {
    incr differing
    if {$differing <= 5} {
      fault "other section: '[string range $old 0 80]' became '[string range $new 0 80]'"
    }
  }
}

dict for {name text} [dict get $start vias] {
  if {![dict exists $result vias $name] || [dict get $result vias $name] ne $text} {
    fault "via $name changed or removed"
  }
}
set added_vias {}
dict for {name text} [dict get $result vias] {
  if {![dict exists $start vias $name]} {
    lappend added_vias $name
  }
}

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

set same 0
dict for {name text} [dict get $start nets] {
  if {[dict exists $patch_nets $name]} {
    continue
  }
  if {![dict exists $result nets $name]} {
    fault "net $name removed"
  } elseif {[dict get $result nets $name] ne $text} {
    fault "net $name changed"
  } else {
    incr same
  }
}
dict for {name text} [dict get $result nets] {
  if {![dict exists $start nets $name] && ![dict exists $patch_nets $name]} {
    fault "net $name added outside the patch"
  }
}

proc high_pieces {text} {
  set result {}
  foreach piece [def_net_pieces $text] {
    lassign [def_net_routing "+ ROUTED $piece ;"] layers vias
    foreach item [concat $layers $vias] {
      if {$item ni $::allowed_layers && $item ni $::allowed_vias} {
        lappend result $piece
        break
      }
    }
  }
  return $result
}

set rerouted 0
set removed  0
set unwired  0
foreach name [lsort [dict keys $patch_nets]] {
  if {![dict exists $result nets $name]} {
    if {[dict exists $start nets $name]} {
      incr removed
      puts [format "  %-50s removed, no pins left" $name]
    } else {
      fault "patch net $name missing"
    }
    continue
  }
  set text [dict get $result nets $name]
  lassign [def_net_routing $text] layers vias
  if {![llength $layers]} {
    incr unwired
    puts [format "  %-50s no wiring" $name]
    continue
  }
  incr rerouted
  set shown [list [join [lsort $layers] ,] [join [lsort $vias] ,]]

  # Pieces of a patch net off the allowed layers and vias must stay as
  # they were, and a new net may have none
  set old {}
  if {[dict exists $start nets $name]} {
    set old [high_pieces [dict get $start nets $name]]
  }
  set new [high_pieces $text]
  set layers {}
  set vias {}
  foreach piece [concat $old $new] {
    if {($piece in $old) != ($piece in $new)} {
      lassign [def_net_routing "+ ROUTED $piece ;"] piece_layers piece_vias
      foreach layer $piece_layers { dict set layers $layer 1 }
      foreach via $piece_vias { dict set vias $via 1 }
    }
  }
  set layers [dict keys $layers]
  set vias [dict keys $vias]
  foreach layer $layers {
    if {$layer ni $allowed_layers} {
      fault "patch net $name is routed on $layer"
    }
  }
  foreach via $vias {
    if {$via ni $allowed_vias} {
      fault "patch net $name uses via $via"
    }
  }
  puts [format "  %-50s %s  %s" $name {*}$shown]
}

puts [format "%-36s %6d" "other sections, lines differing" $differing]
puts [format "%-36s %6d" "vias added" [llength $added_vias]]
puts [format "%-36s %6d" "nets outside the patch, identical" $same]
puts [format "%-36s %6d" "patch nets rerouted" $rerouted]
puts [format "%-36s %6d" "patch nets removed" $removed]
puts [format "%-36s %6d" "patch nets without wiring" $unwired]
if {$faults} {
  puts "FAIL  $faults differences outside the patch or off its layers"
  exit 1
}
puts "PASS  wiring outside the patch unchanged"
