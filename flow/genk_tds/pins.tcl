# ----------------------------------------------------------------------
# pins.tcl                    Top pins against the partition pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this file inside a procedure, so shared state is global
set block [ord::get_db_block]
set die   [$block getDieArea]
set ::die_width  [microns [$die xMax]]
set ::die_height [microns [$die yMax]]
set ::pin_length 0.4
array unset ::taken
array set ::taken {}
set die_height $::die_height

proc track_positions {layer_name} {
  global tracks
  if {![info exists tracks($layer_name)]} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks($layer_name) [lsort -integer [$grid getGridX]]
    } else {
      set tracks($layer_name) [lsort -integer [$grid getGridY]]
    }
  }
  return $tracks($layer_name)
}

# Nearest free track of the first layer that has one within reach
proc free_track {layers target reach} {
  global taken
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($target * $dbu)}]
  set reach  [expr {round($reach * $dbu)}]
  foreach layer $layers {
    set positions [track_positions $layer]
    set upper [lsearch -integer -sorted -bisect $positions $target]
    set lower $upper
    incr upper
    set best ""
    while {$best eq ""} {
      set below [lindex $positions $lower]
      set above [lindex $positions $upper]
      set below_distance [expr {$below eq "" ? 1e18 : $target - $below}]
      set above_distance [expr {$above eq "" ? 1e18 : $above - $target}]
      if {min($below_distance, $above_distance) > $reach} {
        break
      }
      if {$below_distance <= $above_distance} {
        if {![info exists taken($layer,$below)]} {
          set best $below
        }
        incr lower -1
      } else {
        if {![info exists taken($layer,$above)]} {
          set best $above
        }
        incr upper
      }
    }
    if {$best ne ""} {
      set taken($layer,$best) 1
      return [list $layer [expr {double($best) / $dbu}]]
    }
  }
  utl::error FLW 930 "No free track on $layers near [expr {double($target) / $dbu}] um."
}

proc place_on_edge {port edge layers target} {
  set die_width  $::die_width
  set die_height $::die_height
  set pin_length $::pin_length
  lassign [free_track $layers $target 4.0] layer position
  set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  switch $edge {
    south { set location [list $position [expr {$pin_length / 2}]]
            set size [list $width $pin_length] }
    north { set location [list $position [expr {$die_height - $pin_length / 2}]]
            set size [list $width $pin_length] }
    west  { set location [list [expr {$pin_length / 2}] $position]
            set size [list $pin_length $width] }
    east  { set location [list [expr {$die_width - $pin_length / 2}] $position]
            set size [list $pin_length $width] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Partition pin that a top port drives or reads directly
proc partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "genk_strip"} {
      return $iterm
    }
  }
  utl::error FLW 931 "Port $port does not reach a partition pin directly."
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pixel readout, south edge below each partition's own pins
foreach port [ports_matching pix_*] {
  lassign [pin_center [partition_pin $port]] x y
  place_on_edge $port south {M5 M7} $x
}

# Converter bank, north edge above each partition's own pins
foreach port [ports_matching cnv_*] {
  lassign [pin_center [partition_pin $port]] x y
  place_on_edge $port north {M5 M7} $x
}

# Scan outputs, east edge level with the last partition's own
# The chains are stitched later, so the ports are not yet joined to it.
set last_strip [lindex [strip_instances] end]
foreach port [ports_matching scan_out*] {
  lassign [pin_center [$last_strip findITerm $port]] x y
  place_on_edge $port east {M4 M6} $y
}

# West edge
# The emitter bus starts at the north-west corner, where its registers
# stand. The clock enters at mid-height on M6, where its spine will run.
set pitch 0.384
set y [expr {$die_height - 2.0}]
foreach port [ports_matching emit_cmd*] {
  place_on_edge $port west {M4} $y
  set y [expr {$y - $pitch}]
}

set y [expr {$die_height * 0.75}]
foreach group {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
  foreach port [ports_matching $group] {
    place_on_edge $port west {M4} $y
    set y [expr {$y - $pitch}]
  }
}

place_on_edge clk west {M6} [expr {$die_height / 2}]

set y [expr {$die_height / 2 - 2.0}]
foreach group {rst_n test_mode scan_en scan_in*} {
  foreach port [ports_matching $group] {
    place_on_edge $port west {M4} $y
    set y [expr {$y - $pitch}]
  }
}

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 932 "Port [$bterm getName] has no place."
  }
}
