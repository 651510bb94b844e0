# ----------------------------------------------------------------------
# geometry.tcl                Top outline and partition row
# ----------------------------------------------------------------------

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Partitions in index order
proc strip_instances {} {
  set indexed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "genk_strip"} {
      continue
    }
    if {![regexp {g_strip\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 901 "Partition [$inst getName] has no index in its name."
    }
    lappend indexed [list $index $inst]
  }
  set strips {}
  foreach pair [lsort -integer -index 0 $indexed] {
    lappend strips [lindex $pair 1]
  }
  return $strips
}

proc placement_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 902 "Site $::env(PLACE_SITE) not found."
}

proc layer_pitch {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getPitch]
}

# Derived floorplan, all figures in microns
proc top_geometry {} {
  set block [ord::get_db_block]
  set strips [strip_instances]
  set count [llength $strips]
  if {$count != 8} {
    utl::error FLW 903 "Expected 8 partitions of genk_strip, found $count."
  }
  set master [[lindex $strips 0] getMaster]
  set strip_width  [microns [$master getWidth]]
  set strip_height [microns [$master getHeight]]

  # Placement grid
  # A partition origin must sit on a site and row and on the tracks of
  # its M4 and M5 pins, or its pins fall between the top's tracks.
  set site [placement_site]
  set site_width  [$site getWidth]
  set row_height  [$site getHeight]
  set grid_x [microns [lcm $site_width [layer_pitch M5]]]
  set grid_y [microns [lcm $row_height [layer_pitch M4]]]
  set site_width [microns $site_width]
  set row_height [microns $row_height]

  # Top cell area
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
      set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    }
  }

  # West region, channels and bands
  set west_needed [expr {$cell_area / ($::env(TOP_WEST_UTILIZATION) * $strip_height)}]
  set west    [snap_up [expr {max($::env(TOP_WEST_REGION), $west_needed)}] $grid_x]
  set step    [snap_up [expr {$strip_width + $::env(TOP_CHANNEL)}] $grid_x]
  set channel [expr {$step - $strip_width}]
  set south   [snap_up $::env(TOP_BAND) $grid_y]

  # Outline
  set inset $::env(TOP_CORE_INSET)
  set row_east [expr {$west + ($count - 1) * $step + $strip_width}]
  set die_width  [snap_up [expr {$row_east + $::env(TOP_EAST_BAND)}] $site_width]
  set die_height [snap_up [expr {$south + $strip_height + $::env(TOP_BAND)}] $row_height]
  set north [expr {$die_height - $south - $strip_height}]

  set origins {}
  for {set index 0} {$index < $count} {incr index} {
    lappend origins [list [expr {$west + $index * $step}] $south]
  }

  return [dict create \
    strip_width  $strip_width \
    strip_height $strip_height \
    cell_area    $cell_area \
    west         $west \
    channel      $channel \
    step         $step \
    south        $south \
    north        $north \
    east         [expr {$die_width - $row_east}] \
    die          [format "0 0 %.3f %.3f" $die_width $die_height] \
    core         [format "%.3f %.3f %.3f %.3f" $inset $inset \
                   [expr {$die_width - $inset}] [expr {$die_height - $inset}]] \
    origins      $origins]
}

# The floorplan stage derives the geometry once and keeps it in the
# database, so that later stages place against the same figures.
proc save_geometry {geometry} {
  odb::dbStringProperty_create [ord::get_db_block] top_geometry $geometry
}

proc saved_geometry {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] top_geometry]
  if {$property eq "NULL"} {
    utl::error FLW 904 "The database holds no floorplan geometry."
  }
  return [$property getValue]
}
