# ----------------------------------------------------------------------
# pins.tcl                     Port pins in data-flow order
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set clear [[[ord::get_db_tech] findLayer M5] getPitch]

# Memory column, which closes the east edge between the two bands
set column_low  [$die yMax]
set column_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_low  [expr {min($column_low, [[$inst getBBox] yMin])}]
    set column_high [expr {max($column_high, [[$inst getBBox] yMax])}]
  }
}

# M5 supply straps, which vertical pins keep clear of
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
      }
    }
  }
}

# Bits of a port in index order, or the port itself
proc bits {port} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first "$port\[" $name] == 0 &&
        [scan [string range $name [string length $port] end] {[%d]} index] == 1} {
      lappend found [list $index $name]
    }
  }
  lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}
}

# Free track of a layer nearest to a place along an edge, in dbu
proc free_track {layer edge place} {
  global block straps used
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
  set best ""
  foreach track $tracks {
    if {[dict exists $used $layer,$edge,$track]} continue
    if {$layer eq "M5"} {
      set blocked 0
      foreach strap $straps {
        if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
    }
    if {$best eq "" || abs($track - $place) < abs($best - $place)} {
      set best $track
    }
  }
  dict set used $layer,$edge,$best 1
  return $best
}

# Pins spread evenly from one place to another along an edge, in um,
# taking the layers in turn
proc spread {ports edge from to layers} {
  global die dbu
  set names {}
  foreach port $ports {
    lappend names {*}[bits $port]
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set place [expr {round(($from + ($index + 0.5) * ($to - $from) / $count) * $dbu)}]
    set track [expr {double([free_track $layer $edge $place]) / $dbu}]
    switch $edge {
      bottom { set location [list $track [expr {double([$die yMin]) / $dbu}]] }
      top    { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $track] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set used   {}
set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set low    [expr {double($column_low) / $dbu}]
set high   [expr {double($column_high) / $dbu}]
set span   [expr {$high - $low}]

proc along {share} {
  global low span
  expr {$low + $share * $span}
}

# ----------------------------------------------------------------------
# South edge: event lanes, then the ambient beat
# ----------------------------------------------------------------------

# M3 and M5 alternate, which halves the pin density on each layer
spread {pix_evt pix_amb_valid pix_amb_first pix_amb_data} bottom 0.5 [expr {$width - 0.5}] {M3 M5}

# ----------------------------------------------------------------------
# North edge: converter words, converter 0 to the west
# ----------------------------------------------------------------------

spread {cnv_assign} top 0.5 [expr {$width - 0.5}] {M3 M5}

# ----------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------

# Scan chains 0 to 3 start and end in the south band, 4 to 7 in the north
set scan_in [bits scan_in]
spread [lrange $scan_in 0 3] left 1.0 [expr {$low - 1.0}] M4

# Ambient window for the intake, load reports and configuration beside
# the estimate memories
spread {ctl_amb_open} left [along 0.02] [along 0.06] M4
spread {load_valid load_zone load_short load_sum} left [along 0.08] [along 0.30] M4
spread {ctl_cfg_write ctl_cfg_addr ctl_cfg_data} left [along 0.32] [along 0.46] M4

# Clock at mid-height, between reset and the test pins
spread {rst_n test_mode} left [along 0.47] [along 0.49] M4
spread {clk} left [expr {$height / 2 - 0.5}] [expr {$height / 2 + 0.5}] M4
spread {scan_en} left [along 0.51] [along 0.53] M4

# Status read-back, then quota and shot window for the allocator beside
# the threshold copies
spread {ctl_snapshot ctl_stat_sel stat_data} left [along 0.55] [along 0.76] M4
spread {ctl_quota_load ctl_quota ctl_shot_open} left [along 0.78] [along 0.96] M4

spread [lrange $scan_in 4 7] left [expr {$high + 1.0}] [expr {$height - 1.0}] M4

# ----------------------------------------------------------------------
# East edge: scan outputs in the bands, level with their inputs
# ----------------------------------------------------------------------

set scan_out [bits scan_out]
spread [lrange $scan_out 0 3] right 1.0 [expr {$low - 1.0}] M4
spread [lrange $scan_out 4 7] right [expr {$high + 1.0}] [expr {$height - 1.0}] M4

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------

set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend open [$bterm getName]
  }
}
if {[llength $open]} {
  error "pins: [llength $open] ports without a pin: [lrange $open 0 9]"
}
