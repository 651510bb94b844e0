# ----------------------------------------------------------------------
# scan_stitch.tcl             Scan chains through top and partitions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set chains 8

# First placement for flop locations
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# Spare groups: a lattice over the west region, whose registers move by
# up to 15 um between this placement and the next, and evenly along each
# port band east of it. The rest go by register reach.
set geometry [saved_geometry]
set core [$block getCoreArea]
set west [lindex [[$block findRegion west_region] getBoundaries] 0]
set ::spare_lattice [list \
  [microns [$west xMin]] [microns [$west yMin]] [microns [$west xMax]] [microns [$west yMax]] \
  $::env(SPARE_LATTICE_COLUMNS) $::env(SPARE_LATTICE_PITCH)]

set band_west [dict get $geometry west]
set band_east [expr {[microns [$core xMax]] - [dict get $geometry east]}]
set strip_top [expr {[dict get $geometry south] + [dict get $geometry strip_height]}]
set ::spare_bands [list \
  $band_west [microns [$core yMin]] $band_east [dict get $geometry south] $::env(SPARE_BAND_GROUPS) \
  $band_west $strip_top $band_east [microns [$core yMax]] $::env(SPARE_BAND_GROUPS)]
source [file join [file dirname [info script]] .. common spare_cells.tcl]

proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Drops a net that only a tie cell still drives
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    $iterm connect $net
  } elseif {[$old getId] != [$net getId]} {
    $iterm disconnect
    drop_dangling $old
    $iterm connect $net
  }
}

# Scan flops by clock
set head_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  switch $names {
    reg_clk { lappend head_flops $inst }
    clk     { lappend core_flops $inst }
    default { utl::error FLW 960 "[$inst getName] is clocked by '$names', not by clk or reg_clk alone." }
  }
}

# Serpentine order over 10 um columns, west to east
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([microns $x] / 10.0)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
# A synchronizer's first stage must feed its second stage alone, so the
# second stage follows it directly on the chain. Left to the serpentine,
# the first stage can end the reg_clk segment and drive the lockup latch.
proc keep_stages_together {insts} {
  set first {}
  set second {}
  foreach inst $insts {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> base]} {
      dict set first $base $inst
    }
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> base]} {
      dict set second $base $inst
    }
  }
  set ordered {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage2(\$.*)?$} $name -> base] && [dict exists $first $base]} {
      continue
    }
    lappend ordered $inst
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> base] && [dict exists $second $base]} {
      lappend ordered [dict get $second $base]
    }
  }
  return $ordered
}
set head_flops [keep_stages_together [serpentine $head_flops]]
set core_flops [keep_stages_together [serpentine $core_flops]]

# Chain lengths
# The reg_clk flops head chain 0, so chain 0 takes that many fewer clk
# flops to keep the chains even.
set total [expr {[llength $head_flops] + [llength $core_flops]}]
set share [expr {int(ceil(double($total) / $chains))}]
set first_share [expr {max(0, $share - [llength $head_flops])}]
set segments [list [lrange $core_flops 0 [expr {$first_share - 1}]]]
set rest [lrange $core_flops $first_share end]
set per_chain [expr {int(ceil(double([llength $rest]) / ($chains - 1)))}]
for {set chain 1} {$chain < $chains} {incr chain} {
  lappend segments [lrange $rest [expr {($chain - 1) * $per_chain}] [expr {$chain * $per_chain - 1}]]
}

set strips [strip_instances]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_in\[$chain\]"
  set previous [net_of [$block findBTerm $port] $port]
  set elements {}

  # reg_clk flops and their lockup latch
  if {$chain == 0 && [llength $head_flops] > 0} {
    foreach flop $head_flops {
      join_input [$flop findITerm SI] $previous
      set previous [net_of [$flop findITerm QN] "scan_[$flop getName]_qn"]
      lappend elements [$flop getName]
    }
    set last [lindex $head_flops end]
    regexp {_ASAP7_75t_.*$} [[$last getMaster] getName] suffix
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1$suffix] scan_lockup_0]
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_0_q]
    [$lockup findITerm Q] connect $previous
    lappend elements scan_lockup_0
  }

  # clk flops
  foreach flop [lindex $segments $chain] {
    join_input [$flop findITerm SI] $previous
    set previous [net_of [$flop findITerm QN] "scan_[$flop getName]_qn"]
    lappend elements [$flop getName]
  }
  set top_length [llength $elements]

  # Partitions 0 to 7
  foreach strip $strips {
    join_input [$strip findITerm $port] $previous
    set out "scan_out\[$chain\]"
    set previous [net_of [$strip findITerm $out] "scan_[$strip getName]_$chain"]
    lappend elements [$strip getName]
  }

  # East-edge port
  # Synthesis may tie the port low through a buffer on a net of the port's
  # name. That net is renamed once the port leaves it, since writers of
  # the netlist would otherwise join it to the port again.
  set port_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$port_bterm getNet]
  if {$old ne "NULL"} {
    $port_bterm disconnect
    drop_dangling $old
  }
  set tie_net [$block findNet "scan_out\[$chain\]"]
  if {$tie_net ne "NULL"} {
    $tie_net rename "scan_out_tie_$chain"
  }
  $port_bterm connect $previous

  puts $report [format "chain %d: %d top elements, then %d partitions" $chain $top_length [llength $strips]]
  puts $order "$chain [join $elements { }]"
}
close $report
close $order

utl::info FLW 961 "Stitched $chains chains: [llength $head_flops] reg_clk flops, [llength $core_flops] clk flops."
