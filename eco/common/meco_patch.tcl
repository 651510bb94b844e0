# ----------------------------------------------------------------------
# meco_patch.tcl              Reader of metal-only ECO patches
# ----------------------------------------------------------------------

# A patch has one statement a line, and # starts a comment:
#   use INSTANCE               spare taken into service, dont_touch cleared
#   net NAME                   new net
#   cut INSTANCE PIN           pin taken off its net
#   connect INSTANCE PIN NET   pin put on an existing or a new net

proc meco_fail {number text} {
  utl::error FLW $number "Patch $::meco_patch_file: $text"
}

proc meco_iterm {block line name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    meco_fail 701 "line $line: no instance $name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    meco_fail 702 "line $line: [[$inst getMaster] getName] has no pin $pin."
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    meco_fail 703 "line $line: $name/$pin is a supply pin."
  }
  return $iterm
}

# ----------------------------------------------------------------------
# Reading and checking
# ----------------------------------------------------------------------

proc meco_read_patch {file block} {
  set ::meco_patch_file $file
  set uses     {}
  set new_nets {}
  set cuts     {}
  set connects {}
  set number   0

  set channel [open $file]
  foreach text [split [read $channel] "\n"] {
    incr number
    regsub {#.*} $text {} text
    set words [regexp -all -inline {\S+} $text]
    if {![llength $words]} {
      continue
    }
    set arguments [lrange $words 1 end]
    switch -exact -- [lindex $words 0] {
      use     { set count 1 }
      net     { set count 1 }
      cut     { set count 2 }
      connect { set count 3 }
      default { meco_fail 704 "line $number: unknown statement '[lindex $words 0]'." }
    }
    if {[llength $arguments] != $count} {
      meco_fail 705 "line $number: '[lindex $words 0]' takes $count names, found [llength $arguments]."
    }

    switch -exact -- [lindex $words 0] {
      use {
        set name [lindex $arguments 0]
        if {[$block findInst $name] eq "NULL"} {
          meco_fail 701 "line $number: no instance $name."
        }
        if {[dict exists $uses $name]} {
          meco_fail 706 "line $number: $name is used twice."
        }
        dict set uses $name $number
      }
      net {
        set name [lindex $arguments 0]
        if {[$block findNet $name] ne "NULL"} {
          meco_fail 707 "line $number: net $name exists already."
        }
        if {[dict exists $new_nets $name]} {
          meco_fail 708 "line $number: net $name is declared twice."
        }
        dict set new_nets $name $number
      }
      cut {
        lassign $arguments name pin
        set iterm [meco_iterm $block $number $name $pin]
        if {[$iterm getNet] eq "NULL"} {
          meco_fail 709 "line $number: $name/$pin is on no net."
        }
        if {[dict exists $cuts "$name $pin"]} {
          meco_fail 710 "line $number: $name/$pin is cut twice."
        }
        dict set cuts "$name $pin" [list $number $iterm [[$iterm getNet] getName]]
      }
      connect {
        lassign $arguments name pin net
        set iterm [meco_iterm $block $number $name $pin]
        if {[dict exists $connects "$name $pin"]} {
          meco_fail 711 "line $number: $name/$pin is connected twice."
        }
        if {![dict exists $new_nets $net]} {
          set db_net [$block findNet $net]
          if {$db_net eq "NULL"} {
            meco_fail 712 "line $number: no net $net; declare a new one with 'net $net'."
          }
          if {[$db_net getSigType] in {POWER GROUND}} {
            meco_fail 713 "line $number: $net is a supply net."
          }
        }
        dict set connects "$name $pin" [list $number $iterm $net]
      }
    }
  }
  close $channel

  # Pins must be free before they are connected
  dict for {key entry} $connects {
    lassign $entry number iterm net
    if {[$iterm getNet] ne "NULL" && ![dict exists $cuts $key]} {
      meco_fail 714 "line $number: [join $key /] is still on [[$iterm getNet] getName]; cut it first."
    }
  }

  # A touched cell under dont_touch must be taken into service first
  foreach table [list $cuts $connects] {
    dict for {key entry} $table {
      set name [lindex $key 0]
      if {[[$block findInst $name] isDoNotTouch] && ![dict exists $uses $name]} {
        meco_fail 715 "line [lindex $entry 0]: $name is dont_touch; name it in a 'use' line."
      }
    }
  }

  # One driver a net, counting the pins that stay, the ports and the new
  # connections
  set drivers {}
  dict for {key entry} $connects {
    lassign $entry number iterm net
    if {[$iterm isOutputSignal]} {
      dict lappend drivers $net [join $key /]
    }
  }
  dict for {net pins} $drivers {
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
      foreach other [$db_net getITerms] {
        set key "[[$other getInst] getName] [[$other getMTerm] getName]"
        if {[$other isOutputSignal] && ![dict exists $cuts $key]} {
          lappend pins [join $key /]
        }
      }
      foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend pins [$bterm getName]
        }
      }
    }
    if {[llength $pins] > 1} {
      meco_fail 716 "net $net would have [llength $pins] drivers: [join $pins {, }]."
    }
  }

  dict for {net number} $new_nets {
    set used 0
    dict for {key entry} $connects {
      if {[lindex $entry 2] eq $net} {
        set used 1
      }
    }
    if {!$used} {
      meco_fail 717 "line $number: new net $net gets no pin."
    }
  }

  return [dict create uses $uses new_nets $new_nets cuts $cuts connects $connects]
}

# ----------------------------------------------------------------------
# Applying
# ----------------------------------------------------------------------

# Returns the nets whose pins change: each net a pin leaves or joins
proc meco_apply_patch {patch block} {
  set touched {}
  dict for {name number} [dict get $patch uses] {
    [$block findInst $name] setDoNotTouch 0
  }
  dict for {name number} [dict get $patch new_nets] {
    odb::dbNet_create $block $name
  }
  dict for {key entry} [dict get $patch cuts] {
    lassign $entry number iterm net
    dict set touched $net 1
    $iterm disconnect
  }
  dict for {key entry} [dict get $patch connects] {
    lassign $entry number iterm net
    dict set touched $net 1
    $iterm connect [$block findNet $net]
  }
  return [lsort [dict keys $touched]]
}

# Instances that a patch names, read without the layout
proc meco_patch_cells {file} {
  set cells {}
  set channel [open $file]
  foreach text [split [read $channel] "\n"] {
    regsub {#.*} $text {} text
    set words [regexp -all -inline {\S+} $text]
    if {[lindex $words 0] in {use cut connect}} {
      dict set cells [lindex $words 1] 1
    }
  }
  close $channel
  return [dict keys $cells]
}
