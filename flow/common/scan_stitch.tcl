# ----------------------------------------------------------------------
# scan_stitch.tcl              Scan chains stitched by location
# ----------------------------------------------------------------------

# A first placement gives the scan flip-flops their places
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Spare groups join the chains as placed
source [file join [file dirname [info script]] spare_cells.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set latch [$db findMaster DLLx1_ASAP7_75t_L]

# Nearly equal parts of a list, in order
proc parts {items count} {
  set size [llength $items]
  set result {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last  [expr {($part + 1) * $size / $count - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Net of a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes a driver whose outputs drive nothing, and what fed only it
proc prune {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [llength [$net getITerms]]
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && $loads == 1 && ![llength [$net getBTerms]]} {
      prune $driver
    }
  }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Scan flip-flops by their centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The south half takes chains 0 to 3 and the north half 4 to 7, four
# slices of each from west to east. A chain runs away from its band in the
# west of its slice and comes back in the east, so both ends lie near the
# scan pins in the band.
set chains {}
lassign [parts [lsort -integer -index 2 $flops] 2] south north
foreach half [list $south $north] outward {-increasing -decreasing} {
  set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
  foreach slice [parts [lsort -integer -index 1 $half] 4] {
    lassign [parts $slice 2] west east
    lappend chains [concat \
      [lsort -integer -index 2 $outward $west] \
      [lsort -integer -index 2 $inward $east]]
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set previous [pin_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set step 0
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [pin_net [$flop findITerm QN] "scan_${chain}_$step"]
    incr step
  }

  # The lockup latch opens on the low phase and holds the last bit across
  # the next rising edge, for the next partition's first flip-flop.
  set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
  [$lockup findITerm CLK] connect $clock
  [$lockup findITerm D] connect $previous
  $lockup setLocation {*}[[lindex $order end 0] getLocation]
  $lockup setPlacementStatus PLACED

  # The port's tie-off from synthesis goes, and the latch drives it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      prune $driver
    }
  }
  [$lockup findITerm Q] connect $net

  puts $report [format "chain %d  %5d flip-flops  scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] $chain $chain]
  incr chain
}
close $report

global_connect
puts "scan_stitch: [llength $flops] scan flip-flops on $chain chains"
