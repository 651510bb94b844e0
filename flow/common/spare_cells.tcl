# ----------------------------------------------------------------------
# spare_cells.tcl              Spare gate groups near the registers
# ----------------------------------------------------------------------

# The flow sources its hooks inside a procedure, so the procedures below
# share these through the global namespace
global spare_rows spare_core spare_width spare_height spare_site spare_row_height spare_row_count \
  spare_obstacles spare_taken spare_corners spare_registers spare_nearest

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Group mix: kind, master, copies
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  flop  SDFHx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# NOR and OR inputs go high, every other input low, since a NOR stage
# with its inputs high leaks through two series PMOS that are off
set spare_high_kinds {nor2 or2}

foreach {kind name copies} $spare_mix {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    utl::error FLW 990 "Spare master $name is not in the platform."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 991 "Spare master $name is excluded by $pattern."
    }
  }
}

# ----------------------------------------------------------------------
# Registers and keep-outs
# ----------------------------------------------------------------------

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc focus_register {name} {
  foreach pattern $::env(SPARE_FOCUS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set spare_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  lassign [centre [$inst getBBox]] x y
  set weight [expr {[focus_register [$inst getName]] ? $::env(SPARE_FOCUS_WEIGHT) : 1.0}]
  lappend spare_registers [list $x $y $weight]
}
if {![llength $spare_registers]} {
  utl::error FLW 992 "No registers to place spare groups by."
}

# Areas kept free of groups, in DBU: the level's own list and the
# placement blockages. The rows already stop at the macros' halos.
set keepouts {}
foreach {x_low y_low x_high y_high} $::env(SPARE_KEEPOUT) {
  lappend keepouts [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
}
set spare_obstacles $keepouts
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

proc overlaps {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Group outline
# ----------------------------------------------------------------------

# The cells of a group stand in rows of at most 3 um, each row on the
# site grid, so that the group is legal as placed and the placer only
# has to move its neighbours.
set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_limit  [expr {round(3.0 * $dbu)}]

set spare_cells {}
foreach {kind name copies} $spare_mix {
  for {set copy 0} {$copy < $copies} {incr copy} {
    set suffix [expr {$copies > 1 ? "_$copy" : ""}]
    lappend spare_cells [list $kind$suffix $kind [[ord::get_db] findMaster $name]]
  }
}

set layout {}
set row 0
set offset 0
set spare_width 0
foreach cell $spare_cells {
  set width [[lindex $cell 2] getWidth]
  if {$offset > 0 && $offset + $width > $row_limit} {
    incr row
    set offset 0
  }
  lappend layout [list {*}$cell $offset $row]
  incr offset $width
  set spare_width [expr {max($spare_width, $offset)}]
}
set spare_row_count [expr {$row + 1}]
set spare_height [expr {$spare_row_count * $spare_row_height}]

# Row pieces by their y, for the test that every row of a group has sites
set spare_rows {}
foreach block_row [$block getRows] {
  set box [$block_row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$block_row getOrient]]
}

proc row_piece {x_low x_high y} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach piece [dict get $::spare_rows $y] {
    lassign $piece piece_low piece_high orient
    if {$x_low >= $piece_low && $x_high <= $piece_high} {
      return $orient
    }
  }
  return ""
}

# Lower left corner of a free outline nearest a point, on the site and
# row grid, or an empty list
set spare_core [$block getCoreArea]
set spare_taken {}
proc group_corner {x y} {
  set core $::spare_core
  set base_x [expr {$x - $::spare_width / 2}]
  set base_y [expr {$y - $::spare_height / 2}]
  set base_x [expr {[$core xMin] + (($base_x - [$core xMin]) / $::spare_site) * $::spare_site}]
  set base_y [expr {[$core yMin] + (($base_y - [$core yMin]) / $::spare_row_height) * $::spare_row_height}]
  set trials {}
  for {set step_x -40} {$step_x <= 40} {incr step_x} {
    for {set step_y -12} {$step_y <= 12} {incr step_y} {
      set dx [expr {$step_x * $::spare_site * 4}]
      set dy [expr {$step_y * $::spare_row_height}]
      lappend trials [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach trial [lsort -integer -index 0 $trials] {
    lassign $trial distance dx dy
    set x_low [expr {$base_x + $dx}]
    set y_low [expr {$base_y + $dy}]
    set box [list $x_low $y_low [expr {$x_low + $::spare_width}] [expr {$y_low + $::spare_height}]]
    if {[overlaps $box $::spare_obstacles] || [overlaps $box $::spare_taken]} continue
    set fits 1
    for {set row 0} {$row < $::spare_row_count} {incr row} {
      if {[row_piece $x_low [lindex $box 2] [expr {$y_low + $row * $::spare_row_height}]] eq ""} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return [list $x_low $y_low]
    }
  }
  return {}
}

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------

set spare_corners {}
proc take {corner} {
  lassign $corner x_low y_low
  lappend ::spare_taken [list $x_low $y_low [expr {$x_low + $::spare_width}] [expr {$y_low + $::spare_height}]]
  lappend ::spare_corners $corner
}

# Fixed places along the port bands, where the level names any
set fixed_groups 0
if {[info exists ::spare_bands]} {
  foreach {x_low y_low x_high y_high count} $::spare_bands {
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {round(($x_low + ($index + 0.5) * ($x_high - $x_low) / $count) * $dbu)}]
      set y [expr {round(($y_low + $y_high) / 2.0 * $dbu)}]
      set corner [group_corner $x $y]
      if {![llength $corner]} {
        utl::error FLW 993 [format "No room for a spare group near (%.1f, %.1f) um." [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      take $corner
      incr fixed_groups
    }
  }
}

# A staggered lattice over an area where the level names one. A lattice
# place inside a keep-out moves to the keep-out's nearer edge.
if {[info exists ::spare_lattice]} {
  foreach {x_low y_low x_high y_high columns pitch} $::spare_lattice {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns) * $dbu)}]
      for {set y_um [expr {$y_low + $pitch * ($column + 0.5) / $columns}]} {$y_um < $y_high} \
          {set y_um [expr {$y_um + $pitch}]} {
        set y [expr {round($y_um * $dbu)}]
        foreach box $keepouts {
          lassign $box box_x_low box_y_low box_x_high box_y_high
          if {$x >= $box_x_low && $x <= $box_x_high && $y >= $box_y_low && $y <= $box_y_high} {
            set y [expr {$y - $box_y_low < $box_y_high - $y ? $box_y_low - $spare_height : $box_y_high + $spare_height}]
          }
        }
        set corner [group_corner $x $y]
        if {![llength $corner]} {
          utl::error FLW 996 [format "No room for a spare group near (%.1f, %.1f) um." [expr {$x / double($dbu)}] $y_um]
        }
        take $corner
        incr fixed_groups
      }
    }
  }
}

# The rest by farthest register first: each group goes to the register
# that is farthest from every group so far, distance times weight, or to
# the nearest register outside the keep-outs. Registers of the focus
# units weigh more, so their groups stand closer together.
set candidates [lmap register $spare_registers {
  expr {[inside [lindex $register 0] [lindex $register 1] $keepouts] ? [continue] : $register}
}]
set spare_nearest [lrepeat [llength $spare_registers] 1e18]
proc update_nearest {corner} {
  set x [expr {[lindex $corner 0] + $::spare_width / 2}]
  set y [expr {[lindex $corner 1] + $::spare_height / 2}]
  set index 0
  foreach register $::spare_registers {
    set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
    if {$distance < [lindex $::spare_nearest $index]} {
      lset ::spare_nearest $index $distance
    }
    incr index
  }
}
foreach corner $spare_corners {
  update_nearest $corner
}

set reach_groups [expr {$::env(SPARE_GROUPS) - $fixed_groups}]
if {$reach_groups < 0} {
  utl::error FLW 997 "$fixed_groups spare groups at fixed places, more than SPARE_GROUPS."
}
for {set group 0} {$group < $reach_groups} {incr group} {
  set worst -1.0
  set target {}
  set index 0
  foreach register $spare_registers {
    set score [expr {[lindex $spare_nearest $index] * [lindex $register 2]}]
    if {$score > $worst} {
      set worst $score
      set target $register
    }
    incr index
  }
  lassign $target target_x target_y
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {hypot([lindex $candidate 0] - $target_x, [lindex $candidate 1] - $target_y)}] {*}$candidate
  }]]
  set corner {}
  foreach entry [lrange $ranked 0 50] {
    set corner [group_corner [lindex $entry 1] [lindex $entry 2]]
    if {[llength $corner]} break
  }
  if {![llength $corner]} {
    utl::error FLW 994 [format "No room for a spare group near (%.1f, %.1f) um." \
      [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
  }
  take $corner
  update_nearest $corner
}
set reach [expr {[tcl::mathfunc::max {*}$spare_nearest] / $dbu}]

# ----------------------------------------------------------------------
# Cells, ties and clock
# ----------------------------------------------------------------------

# Groups are numbered from the south, west to east in a row
set numbered [lsort -integer -index 1 [lsort -integer -index 0 $spare_corners]]

set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
set number 0
foreach corner $numbered {
  set prefix [format spare_%02d $number]
  lassign $corner x_low y_low
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  # Region of the group's place, which its cells must join
  set group_of_region "NULL"
  foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x_low >= [$box xMin] && $x_low + $spare_width <= [$box xMax]
          && $y_low >= [$box yMin] && $y_low + $spare_height <= [$box yMax]} {
        set group_of_region $region_group
      }
    }
  }

  foreach cell $layout {
    lassign $cell name kind master offset row
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set y [expr {$y_low + $row * $spare_row_height}]
    $inst setOrient [row_piece $x_low [expr {$x_low + $spare_width}] $y]
    $inst setLocation [expr {$x_low + $offset}] $y
    $inst setPlacementStatus LOCKED
    if {$group_of_region ne "NULL"} {
      $group_of_region addInst $inst
    }

    set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
    switch $kind {
      tiehi { [$inst findITerm H] connect $high }
      tielo { [$inst findITerm L] connect $low }
      flop {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }

    # The flip-flop gets no dont_touch, since the tree builder stops on such a sink
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%s  %8.3f %8.3f um" $prefix [expr {($x_low + $spare_width / 2) / double($dbu)}] \
    [expr {($y_low + $spare_height / 2) / double($dbu)}]]
  incr number
}
puts $report [format "largest register distance %.1f um at placement" $reach]
close $report

global_connect
utl::info FLW 995 [format "Placed %d spare groups of %d cells, %d of them at fixed places; largest register distance %.1f um." \
  $number [llength $layout] $fixed_groups $reach]
