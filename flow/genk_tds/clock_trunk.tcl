# ----------------------------------------------------------------------
# clock_trunk.tcl             Clock spine and taps to the partitions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set ::trunk_cells {}
set ::trunk_nets  {}

# Buffer centred on a point, with its own output net, whose name differs
# from the buffer's, since a netlist cannot hold both. Detailed placement
# legalizes it with the rest.
proc trunk_buffer {name master_name x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "No cell $master_name for the clock trunk."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clk_trunk clk_trunk_net} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $inst
}

proc channel_centre {west east} {
  return [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
}

proc partition_index {inst} {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

# ----------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------

set strips [strip_instances]
set count  [llength $strips]
if {$count % 2} {
  utl::error FLW 981 "The taps serve partitions in pairs, and there are $count."
}

# The partitions' clock pins all lie at mid-height, so the spine runs at
# their mean height and the channel branches are short stubs
set spine_y 0.0
foreach strip $strips {
  set box [[$strip findITerm clk] getBBox]
  set spine_y [expr {$spine_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / $count}]
}

# Root beside the clock port. It drives the spine and the top's own tree.
set port      [$block findBTerm clk]
set port_net  [$port getNet]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set root_x    [expr {[microns [[$block getCoreArea] xMin]] + 1.0}]
set root_y    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root      [trunk_buffer clk_trunk_root $::env(CLOCK_ROOT_CELL) $root_x $root_y]
set root_net  [[$root findITerm Y] getNet]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net

# Spine driver in the channel at the middle of the row
set middle [expr {$count / 2}]
set spine [trunk_buffer clk_trunk_spine $::env(CLOCK_SPINE_CELL) \
  [channel_centre [lindex $strips [expr {$middle - 1}]] [lindex $strips $middle]] $spine_y]
[$spine findITerm A] connect $root_net
set spine_net [[$spine findITerm Y] getNet]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Each tap stands in the channel between the two partitions that it
# feeds, and every tap hangs on the spine driver, never on another tap.
# The taps' sizes are balanced once the tree is timed (clock_balance.tcl).
set ::trunk_taps {}
foreach {west east} $strips {
  set name clk_trunk_[partition_index $west]_[partition_index $east]
  set tap [trunk_buffer $name [lindex $::env(CLOCK_TAP_CELLS) end] [channel_centre $west $east] $spine_y]
  [$tap findITerm A] connect $spine_net
  set tap_net [[$tap findITerm Y] getNet]
  [$west findITerm clk] connect $tap_net
  [$east findITerm clk] connect $tap_net
  lappend ::trunk_taps $tap
}

# ----------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------

# Double spacing, as the builder gives its own root nets, keeps coupling
# off the spine
create_ndr -name clock_spine -spacing {M2:M7 *2} -width *1
foreach net $::trunk_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}

utl::info FLW 982 [format "Clock spine at y = %.3f um: root, spine driver and %d taps for %d partitions" \
  $spine_y [llength $::trunk_taps] $count]
