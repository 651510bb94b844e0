# ----------------------------------------------------------------------
# clock_balance.tcl           Taps balanced, top tree delayed to match
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_latency.tcl]

set block  [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_arrival {tap corner} {
  set times {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    }
  }
  return [mean $times]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Every tap is timed with each cell of the list. The latest tap at its
# fastest sets the aim, and each tap takes the cell that comes nearest it.
set arrivals {}
foreach tap $::trunk_taps {
  foreach cell $::env(CLOCK_TAP_CELLS) {
    $tap swapMaster [[ord::get_db] findMaster $cell]
    dict set arrivals [$tap getName] $cell [tap_arrival $tap $corner]
  }
}
set aim 0.0
foreach tap $::trunk_taps {
  set fastest [tcl::mathfunc::min {*}[dict values [dict get $arrivals [$tap getName]]]]
  set aim [expr {max($aim, $fastest)}]
}
foreach tap $::trunk_taps {
  set best ""
  dict for {cell time} [dict get $arrivals [$tap getName]] {
    if {$best eq "" || abs($time - $aim) < abs([dict get $arrivals [$tap getName] $best] - $aim)} {
      set best $cell
    }
  }
  $tap swapMaster [[ord::get_db] findMaster $best]
}

set partition_pins [partition_clock_pins]
set pin_times [lmap pin $partition_pins {clock_arrival $pin $corner}]
foreach pin $partition_pins time $pin_times {
  utl::info FLW 983 [format "%-28s %7.1f ps at %s" [get_full_name $pin] $time $corner]
}

# ----------------------------------------------------------------------
# Delay ahead of the builder's trees
# ----------------------------------------------------------------------

# Buffers go in one at a time between a tree's source net and its root
# until the tree's registers come within half a buffer of the aim. The
# last one is then sized to come nearest. Returns the count and the mean
# arrival.
proc delay_tree {prefix source_net clock aim corner location} {
  set block [ord::get_db_block]
  set tree_pins {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
      lappend tree_pins $iterm
    }
  }
  lassign $location x y
  set time [mean [core_arrivals $corner $clock]]
  set step 0.0
  set count 0
  while {$aim - $time > $step / 2} {
    if {$count >= $::env(CLOCK_DELAY_LIMIT)} {
      utl::error FLW 984 [format "The tree of %s is still %.1f ps early after %d delay buffers." \
        $clock [expr {$aim - $time}] $count]
    }
    set master [[ord::get_db] findMaster [lindex $::env(CLOCK_DELAY_CELLS) 0]]
    set delay [odb::dbInst_create $block $master ${prefix}_$count]
    $delay setLocation [expr {$x + $count * [$master getWidth]}] $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    $net setSigType CLOCK
    foreach iterm $tree_pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$delay findITerm Y] connect $net
    [$delay findITerm A] connect $source_net
    set tree_pins [list [$delay findITerm A]]
    lappend ::trunk_cells $delay
    lappend ::trunk_nets $net
    incr count

    estimate_parasitics -placement
    set previous $time
    set time [mean [core_arrivals $corner $clock]]
    set step [expr {$time - $previous}]
  }

  if {$count > 0} {
    set best ""
    foreach cell $::env(CLOCK_DELAY_CELLS) {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      set trial [mean [core_arrivals $corner $clock]]
      if {$best eq "" || abs($trial - $aim) < abs($best_time - $aim)} {
        set best $cell
        set best_time $trial
      }
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    set time $best_time
  }
  if {$time - $aim > 10.0} {
    utl::warn FLW 986 [format "The tree of %s is %.1f ps later than its aim." $clock [expr {$time - $aim}]]
  }
  return [list $count $time]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] + 2000}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The top's registers must be clocked when the partitions' registers
# are, which is the partitions' pin arrival plus the latency inside them.
# The builder's tree is faster than that.
set slew 0.0
foreach pin $partition_pins {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set inside [expr {[partition_latency [lindex $::env(ADDITIONAL_LIBS) 0] $slew] + $::env(CLOCK_VIEW_CORRECTION)}]
set aim [expr {[mean $pin_times] + $inside}]
set root_net [[[$block findInst clk_trunk_root] findITerm Y] getNet]
lassign [delay_tree clk_delay $root_net clk $aim $corner [port_location clk]] delays core_time
utl::info FLW 985 [format "Partition latency inside %.1f ps, aim %.1f ps, top's registers %.1f ps after %d delay buffers" \
  $inside $aim $core_time $delays]

# Shift times reg_clk and clk from one source, so the reg_clk tree is
# delayed to the clk tree's mean, or every path between the two would
# miss hold by the difference of their trees, some 170 ps at SS.
set port_net [[$block findBTerm reg_clk] getNet]
lassign [delay_tree reg_clk_delay $port_net reg_clk $core_time $corner [port_location reg_clk]] delays port_time
utl::info FLW 987 [format "reg_clk registers %.1f ps after %d delay buffers, aim %.1f ps" \
  $port_time $delays $core_time]

set_dont_touch [lmap inst $::trunk_cells {$inst getName}]
set_dont_touch [lmap net $::trunk_nets {$net getName}]
