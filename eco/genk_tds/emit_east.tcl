# ----------------------------------------------------------------------
# emit_east.tcl               Emitter bus moved to the east edge
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. .. flow genk_tds geometry.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc bus_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match emit_cmd* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_slack {corner} {
  set path [lindex [find_timing_paths -to [get_ports emit_*] -path_delay max -corner $corner -sort_by_slack] 0]
  return [get_property $path slack]
}

set ports [bus_ports]
if {[llength $ports] != 32} {
  utl::error FLW 950 "Expected 32 emit_cmd ports, found [llength $ports]."
}

# Nothing below may touch a clock net, so the tree's nets are listed
# first and every new connection is checked against them.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# ----------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------

read_spef $::env(BASE_SPEF)
note [format "%-44s %8.1f ps" "base, emit_cmd setup slack at the west edge" [bus_slack slow]]

# ----------------------------------------------------------------------
# Edits inside one incremental routing session
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Pins
# Each pin keeps its M4 track and its place in the order, and moves from
# x = 0 to the east edge.
set pin_length 0.4
foreach name $ports {
  set bterm [$block findBTerm $name]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [microns [expr {[$box yMax] - [$box yMin]}]]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $width]
}

# Band rows
# The repeaters stand in the rows of the north band, one row for each
# bit, in the order of the pins. A row's free gaps come from the cells
# that stand in it once the fillers are gone.
set geometry   [saved_geometry]
set band_floor [expr {round(($die_height - [dict get $geometry north]) * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_floor} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]
if {[llength $band_rows] < [llength $ports]} {
  utl::error FLW 951 "The north band has [llength $band_rows] rows for [llength $ports] bits."
}

proc row_cells {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell_box [$inst getBBox]
    if {[$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} {
      continue
    }
    lappend spans [list [$cell_box xMin] [$cell_box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

# Left edge of the free gap of at least width nearest to target, all in
# database units, on the row's sites
proc free_site {row spans target width} {
  set box    [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set origin [$box xMin]
  set gaps {}
  set start $origin
  foreach span $spans {
    lassign $span left right
    if {$left > $start} {
      lappend gaps [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {[$box xMax] > $start} {
    lappend gaps [list $start [$box xMax]]
  }
  set best ""
  set best_distance 1e18
  foreach gap $gaps {
    lassign $gap left right
    set left  [expr {$origin + int(ceil(double($left - $origin) / $site_w)) * $site_w}]
    set right [expr {$origin + int(floor(double($right - $origin) / $site_w)) * $site_w}]
    if {$right - $left < $width} {
      continue
    }
    set x [expr {$origin + int(round(double($target - $origin) / $site_w)) * $site_w}]
    set x [expr {min(max($x, $left), $right - $width)}]
    set distance [expr {abs($x - $target)}]
    if {$distance < $best_distance} {
      set best $x
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "Row [$row getName] has no gap of [microns $width] um."
  }
  return $best
}

# Repeaters
# Two repeaters split the bus into segments of equal length, the last
# ending at the pin. Cell and segment length are derived in the
# specification from the wire's resistance and capacitance.
set repeater_cell $::env(ECO_REPEATER_CELL)
set segment       $::env(ECO_SEGMENT_LENGTH)
set master [$db findMaster $repeater_cell]
if {$master eq "NULL"} {
  utl::error FLW 953 "No cell $repeater_cell."
}
set targets [list [expr {$die_width - 2 * $segment}] [expr {$die_width - $segment}]]

set added {}
set touched_nets {}
set bit 0
foreach name $ports {
  set port_net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 954 "$name has no driving cell."
  }
  if {[dict exists $clock_nets [$port_net getName]]} {
    utl::error FLW 955 "$name is on a clock net."
  }
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }

  lassign [lindex $band_rows $bit] row_y row
  set spans [row_cells $row]
  set prefix [string map {[ _ ] {}} "eco_${name}"]
  set source_net [odb::dbNet_create $block "${prefix}_net_0"]
  $driver disconnect
  $driver connect $source_net
  lappend touched_nets [$source_net getName] [$port_net getName]

  set input_net $source_net
  set stage 0
  foreach target $targets {
    set inst_name "${prefix}_repeater_${stage}"
    set inst [odb::dbInst_create $block $master $inst_name]
    set x [free_site $row $spans [expr {round($target * $dbu)}] [$master getWidth]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend spans [list $x [expr {$x + [$master getWidth]}]]
    set spans [lsort -integer -index 0 $spans]

    [$inst findITerm A] connect $input_net
    if {$stage == [llength $targets] - 1} {
      [$inst findITerm Y] connect $port_net
    } else {
      set input_net [odb::dbNet_create $block "${prefix}_net_[expr {$stage + 1}]"]
      [$inst findITerm Y] connect $input_net
      lappend touched_nets [$input_net getName]
    }
    lappend added $inst
    incr stage
  }
  incr bit
}
global_connect

# Legalization with every base cell locked, so that only the repeaters
# could move. Each status is given back afterwards.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "%-36s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
note [format "%-44s %8d" "repeaters added" [llength $added]]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
note [format "%-44s %8.1f ps" "revision, emit_cmd setup slack, global routes" [bus_slack slow]]

# The bus must meet setup, slew and capacitance on its planned chain.
# Repair of the whole top here would resize cells far from the bus, so a
# miss stops the stage instead.
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.rpt
set electrical [regexp -all -line {VIOLATED} [read [open $::env(REPORTS_DIR)/eco_electrical.rpt]]]
note [format "%-44s %8d" "slew and capacitance violations" $electrical]
if {[bus_slack slow] < 0 || $electrical > 0} {
  close $report
  utl::error FLW 957 "The repeated bus misses its budget or a limit on global routes."
}

# ----------------------------------------------------------------------
# Detailed route of the touched nets, fillers
# ----------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set unrouted 0
foreach name $touched_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 956 "$unrouted bus nets have no wire after detailed routing."
}

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
note [format "%-44s %8.1f ps" "revision, emit_cmd setup slack, extracted" [bus_slack slow]]
close $report
report_checks -to [get_ports emit_*] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(ECO_REPORT)

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
