# ----------------------------------------------------------------------
# classify_added_cells.tcl     Cells added after synthesis, by class
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] classify_load.tcl]

read_spef [input_file CLASSIFY_SPEF]

set output [open $::env(CLASSIFY_OUT)/cells.tsv w]
proc record {args} {
  puts $::output [join $args \t]
}
record layout  $layout
record netlist $::env(CLASSIFY_NETLIST)
record spef    $::env(CLASSIFY_SPEF)
foreach scene $::scenes {
  record margin $scene [dict get $::hold_margin $scene]
}

set dbu [$::block getDbUnitsPerMicron]
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------
# Synthesized and routed cells
# ----------------------------------------------------------------------

set channel [open [input_file CLASSIFY_NETLIST]]
set text [read $channel]
close $channel
set synthesized {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$master ni {module input output inout wire assign}} {
    dict set synthesized [string trimleft $name \\] $master
  }
}
unset text
if {![dict size $synthesized]} {
  utl::error FLW 1002 "classify: no cell instances in $::env(CLASSIFY_NETLIST)."
}

# Taps, endcaps and fill are counted apart from the added cells
set physical_masters {}
foreach name [find_physical_only_masters] {
  dict set physical_masters $name 1
}
set physical_count {}
set physical_area {}
set routed {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical_masters [$master getName]]} {
    switch -glob [$master getType] {
      CORE_SPACER  { set kind filler }
      CORE_WELLTAP { set kind tap }
      ENDCAP*      { set kind endcap }
      default      { set kind other }
    }
    if {![dict exists $physical_count $kind]} {
      dict set physical_count $kind 0
      dict set physical_area $kind 0.0
    }
    dict incr physical_count $kind
    dict set physical_area $kind [expr {[dict get $physical_area $kind] + [area $master]}]
    continue
  }
  dict set routed [string map {\\ {}} [$inst getName]] $inst
}
foreach kind [lsort [dict keys $physical_count]] {
  record physical $kind [dict get $physical_count $kind] [format %.3f [dict get $physical_area $kind]]
}

set added {}
dict for {name inst} $routed {
  if {![dict exists $synthesized $name]} {
    lappend added $inst
  }
}
set removed 0
dict for {name master} $synthesized {
  if {![dict exists $routed $name]} {
    record removed $name $master
    incr removed
  }
}
record count routed      [dict size $routed]
record count synthesized [dict size $synthesized]
record count added       [llength $added]
record count removed     $removed

# ----------------------------------------------------------------------
# Cell function from Liberty
# ----------------------------------------------------------------------

set kinds {}
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    set kind none
  } elseif {[$master isBlock]} {
    set kind [expr {[get_property $cell is_memory] ? "memory" : "block"}]
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    set kind sequential
  } else {
    set inputs 0
    set constant 0
    foreach port [get_lib_pins -of_objects $cell] {
      switch [get_property $port direction] {
        input  { incr inputs }
        output { set constant [expr {[get_property $port function] in {0 1}}] }
      }
    }
    set kind [expr {$inputs == 0 && $constant ? "tie" : "logic"}]
  }
  dict set ::kinds $name $kind
  return $kind
}

proc kind {inst} {
  return [master_kind [$inst getMaster]]
}

# The kit's delay cells, which the flow frees for hold repair alone
proc is_delay_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

# A latch passes D to Q while open, so it has a timing arc between them
proc is_latch {inst} {
  foreach edge [get_timing_edges -of_objects [sta::db_inst_to_sta $inst]] {
    set from [get_property $edge from_pin]
    if {[get_property $from direction] eq "input" && ![get_property $from is_clock]
        && [get_property [get_property $edge to_pin] direction] eq "output"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

proc is_port {object} {
  return [string match *dbBTerm $object]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return ""
}

proc signal_net {inst direction} {
  set iterm [signal_iterm $inst $direction]
  if {$iterm eq ""} {
    return ""
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc has_port {net direction} {
  if {$net eq ""} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

proc pin_name {object} {
  if {[is_port $object]} {
    return [$object getName]
  }
  return [[$object getMTerm] getName]
}

# What a load pin is: an endpoint of a hold check, a clock pin or logic
proc sink_kind {sink} {
  if {[is_port $sink]} {
    return output_port
  }
  switch [kind [$sink getInst]] {
    memory { return memory_pin }
    block  { return partition_pin }
    sequential {
      if {[llength [get_property [sta::db_to_sta_pin $sink] clocks]]} {
        return clock_pin
      }
      if {[pin_name $sink] eq "SI"} {
        return scan_pin
      }
      return data_pin
    }
  }
  return logic
}
set endpoint_kinds {output_port memory_pin partition_pin scan_pin data_pin}

proc sta_pin {sink} {
  if {[is_port $sink]} {
    return [get_ports [$sink getName]]
  }
  return [sta::db_to_sta_pin $sink]
}

proc sink_name {sink} {
  if {[is_port $sink]} {
    return [$sink getName]
  }
  return [get_full_name [sta::db_to_sta_pin $sink]]
}

proc location {object} {
  if {[is_port $object]} {
    set box [$object getBBox]
  } else {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock net at the clock pin of a register
proc leaf_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Ties, clock tree and lockup latches
# ----------------------------------------------------------------------

set class {}
proc assign {inst name {group -} {length -}} {
  dict set ::class $inst [list $name $group $length]
}
proc assigned {inst} {
  return [dict exists $::class $inst]
}

# Scan loads: scan inputs of registers, partitions' chain inputs and the
# chain outputs of the level
proc is_scan_sink {sink} {
  set name [pin_name $sink]
  switch [sink_kind $sink] {
    scan_pin      { return 1 }
    partition_pin { return [string match scan_in* $name] }
    output_port   { return [string match scan_out* $name] }
  }
  return 0
}

proc feeds_scan {net} {
  foreach sink [net_sinks $net] {
    if {[is_scan_sink $sink]} {
      return 1
    }
    if {![is_port $sink] && [kind [$sink getInst]] eq "buffer" && [feeds_scan [signal_net [$sink getInst] output]]} {
      return 1
    }
  }
  return 0
}

# Spare groups. A spare is named by its group and kind, has the master
# of its kind, and drives only its group's tie nets or, for the
# flip-flop, its scan chain. Repair may size the flip-flop or change its
# threshold voltage. A spare that fails this falls through to the
# classes below.
set spare_masters {
  inv INVx2_ASAP7_75t_L    buf BUFx2_ASAP7_75t_L     nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L  and2 AND2x2_ASAP7_75t_L   or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  flop SDFHx*_ASAP7_75t_*  tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}

# Scan loads, or a lockup latch ahead of them at a chain's end
proc feeds_chain {net} {
  if {[feeds_scan $net]} {
    return 1
  }
  foreach sink [net_sinks $net] {
    if {![is_port $sink] && [kind [$sink getInst]] eq "sequential" && [is_latch [$sink getInst]]} {
      set latch_output [signal_net [$sink getInst] output]
      if {$latch_output ne "" && [feeds_scan $latch_output]} {
        return 1
      }
    }
  }
  return 0
}

proc spare_class {inst} {
  if {![regexp {^spare_(\d\d)_([a-z0-9]+?)(?:_\d)?$} [$inst getName] -> group kind]
      || ![dict exists $::spare_masters $kind]
      || ![string match [dict get $::spare_masters $kind] [[$inst getMaster] getName]]} {
    return ""
  }
  set ties [list spare_${group}_low spare_${group}_high]
  set output [signal_net $inst output]
  switch $kind {
    tiehi - tielo {
      return [expr {$output ne "" && [$output getName] in $ties ? "tie" : ""}]
    }
    flop {
      set data [[$inst findITerm D] getNet]
      set tied [expr {$data ne "NULL" && [$data getName] in $ties}]
      return [expr {$tied && $output ne "" && [feeds_chain $output] ? "flop" : ""}]
    }
  }
  return [expr {$output eq "" ? "gate" : ""}]
}

foreach inst $added {
  set group [spare_class $inst]
  if {$group ne ""} {
    assign $inst spare $group
  }
}

foreach inst $added {
  if {[assigned $inst]} continue
  set kind [kind $inst]
  if {$kind eq "tie"} {
    assign $inst tie
  } elseif {$kind in {buffer inverter}} {
    set iterm [signal_iterm $inst input]
    if {$iterm ne "" && [llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
      assign $inst clock
    }
  } elseif {$kind eq "sequential" && [is_latch $inst]} {
    set net [signal_net $inst output]
    if {$net ne "" && [feeds_scan $net]} {
      assign $inst lockup
    }
  }
}

# ----------------------------------------------------------------------
# Hold padding
# ----------------------------------------------------------------------

set is_added {}
foreach inst $added {
  dict set is_added $inst 1
}
proc is_candidate {inst} {
  return [expr {[dict exists $::is_added $inst] && ![assigned $inst] && [kind $inst] eq "buffer"}]
}

# An added buffer is padding where it drives a single load, or is a delay
# cell, and all that it drives, through padding alone, are endpoints of
# hold checks. Returns those endpoints, or none. A buffer tree of a
# broadcast input such as scan_en is no padding, though its loads are
# endpoints too.
set padding {}
proc padding_endpoints {inst} {
  if {[dict exists $::padding $inst]} {
    return [dict get $::padding $inst]
  }
  dict set ::padding $inst none
  set net [signal_net $inst output]
  set result none
  set loads [expr {$net eq "" ? 0 : [llength [net_sinks $net]]}]
  if {$loads == 1 || ($loads > 1 && [is_delay_cell $inst])} {
    set result {}
    foreach sink [net_sinks $net] {
      if {[sink_kind $sink] in $::endpoint_kinds} {
        lappend result $sink
        continue
      }
      if {![is_port $sink] && [is_candidate [$sink getInst]]} {
        set more [padding_endpoints [$sink getInst]]
        if {$more ne "none"} {
          lappend result {*}$more
          continue
        }
      }
      set result none
      break
    }
  }
  dict set ::padding $inst $result
  return $result
}

# Padding cells ahead of an endpoint. The buffer next to a port stays the
# port's buffer unless it is a delay cell, and the chain is judged
# without it.
proc chain {sink} {
  set cells {}
  set net [$sink getNet]
  while {$net ne "" && $net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} break
    set inst [$driver getInst]
    if {![is_candidate $inst] || [padding_endpoints $inst] eq "none"} break
    set from_port [has_port [signal_net $inst input] INPUT]
    set to_port   [has_port [signal_net $inst output] OUTPUT]
    if {[is_delay_cell $inst] || !($from_port || $to_port)} {
      lappend cells $inst
    } elseif {$from_port} {
      break
    }
    set net [signal_net $inst input]
  }
  return $cells
}

set endpoints {}
foreach inst $added {
  if {[is_candidate $inst]} {
    set sinks [padding_endpoints $inst]
    if {$sinks ne "none"} {
      foreach sink $sinks {
        dict set endpoints $sink 1
      }
    }
  }
}

# A delay cell that also drives logic is judged by its worst hold path
set cell_endpoints {}
foreach inst $added {
  if {![is_candidate $inst]} continue
  set sinks [padding_endpoints $inst]
  if {$sinks ne "none"} {
    dict set cell_endpoints $inst [lsort -unique $sinks]
  } elseif {[is_delay_cell $inst]} {
    set pin [sta::db_to_sta_pin [signal_iterm $inst output]]
    set worst_end ""
    foreach end [find_timing_paths -path_delay min -through $pin -scenes $::scenes -sort_by_slack] {
      if {$worst_end eq "" || [get_property $end slack] < [get_property $worst_end slack]} {
        set worst_end $end
      }
    }
    if {$worst_end ne ""} {
      set pin [get_property $worst_end endpoint]
      if {[get_property $pin is_port]} {
        set sink [$::block findBTerm [get_full_name $pin]]
      } else {
        set sink [sta::sta_to_db_pin $pin]
      }
      dict set cell_endpoints $inst [list $sink]
      dict set endpoints $sink 1
    }
  }
}

# Slack of each endpoint in each scene, less the delay of its chain's
# cells
set chain_inputs {}
foreach sink [dict keys $endpoints] {
  set name [sink_name $sink]
  set inputs {}
  foreach inst [chain $sink] {
    dict set inputs [sink_name [signal_iterm $inst input]] 1
  }
  dict set chain_inputs $name $inputs
}

set pins [lmap sink [dict keys $endpoints] {sta_pin $sink}]
set needed {}
set worst {}
foreach scene $::scenes {
  set margin [dict get $::hold_margin $scene]
  foreach end [find_timing_paths -path_delay min -to $pins -scenes $scene \
                 -endpoint_path_count 1 -group_path_count [llength $pins]] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set inputs [dict get $chain_inputs $name]
    set delay 0.0
    if {[dict size $inputs]} {
      set entry ""
      foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {$entry ne ""} {
          set delay [expr {$delay + $arrival - $entry}]
          set entry ""
        }
        if {[dict exists $inputs [get_full_name [get_property $point pin]]]} {
          set entry $arrival
        }
      }
    }
    if {$slack - $delay < $margin} {
      dict set needed $name 1
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      set start [get_property $end startpoint]
      dict set worst $name [list $slack [get_property $start is_port] \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
    }
  }
}

# Register that drives a scan input, through buffers and inverters
proc scan_source {sink} {
  set net [$sink getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {[kind $inst] ni {buffer inverter}} {
      return $inst
    }
    set net [signal_net $inst input]
  }
  return ""
}

proc endpoint_class {sink} {
  set name [sink_name $sink]
  lassign [expr {[dict exists $::worst $name] ? [dict get $::worst $name] : {{} 0 {} {}}}] \
    slack from_port start_clock end_clock
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  set kind [sink_kind $sink]
  if {$kind in {output_port partition_pin memory_pin}} {
    return $kind
  }
  if {$kind eq "scan_pin"} {
    set source [scan_source $sink]
    if {$source eq "" || [kind $source] ne "sequential"} {
      return input_port
    }
    set leaf [leaf_net $source]
    if {$leaf ne "" && $leaf eq [leaf_net [$sink getInst]]} {
      return scan_same_leaf
    }
    return scan_other_leaf
  }
  if {$from_port} {
    return input_port
  }
  return register
}

proc worst_slack {sink} {
  set name [sink_name $sink]
  if {[dict exists $::worst $name]} {
    return [lindex [dict get $::worst $name] 0]
  }
  return 1e30
}

set hold_cells {}
foreach sink [dict keys $endpoints] {
  if {[dict exists $needed [sink_name $sink]]} {
    foreach inst [chain $sink] {
      dict set hold_cells $inst 1
    }
  }
}
foreach inst $added {
  if {[is_candidate $inst] && [is_delay_cell $inst]} {
    dict set hold_cells $inst 1
  }
}

# Each cell takes the class of its worst endpoint
set class_endpoints {}
foreach inst [dict keys $hold_cells] {
  set sinks [expr {[dict exists $cell_endpoints $inst] ? [dict get $cell_endpoints $inst] : {}}]
  set group unreached
  set first ""
  foreach sink $sinks {
    if {$first eq "" || [worst_slack $sink] < [worst_slack $first]} {
      set first $sink
    }
  }
  if {$first ne ""} {
    set group [endpoint_class $first]
  }
  assign $inst hold $group
  foreach sink $sinks {
    dict set class_endpoints $group $sink 1
  }
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

foreach inst $added {
  if {[assigned $inst] || [kind $inst] ne "buffer"} continue
  if {[has_port [signal_net $inst input] INPUT]} {
    assign $inst port input
  } elseif {[has_port [signal_net $inst output] OUTPUT]} {
    assign $inst port output
  }
}

# ----------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------

proc is_repeating {inst} {
  if {![dict exists $::is_added $inst] || [kind $inst] ni {buffer inverter}} {
    return 0
  }
  return [expr {![assigned $inst] || [lindex [dict get $::class $inst] 0] ne "clock"}]
}

# Net ahead of the added buffers and inverters that a cell stands in
proc root_net {inst} {
  set net [signal_net $inst input]
  while {$net ne ""} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver] || ![is_repeating [$driver getInst]]} break
    set net [signal_net [$driver getInst] input]
  }
  return $net
}

# Loads of a net, through added buffers and inverters
proc final_sinks {net} {
  set sinks {}
  foreach sink [net_sinks $net] {
    if {![is_port $sink] && [is_repeating [$sink getInst]]} {
      set next [signal_net [$sink getInst] output]
      if {$next ne ""} {
        lappend sinks {*}[final_sinks $next]
      }
    } else {
      lappend sinks $sink
    }
  }
  return $sinks
}

# Interfaces by the pins at either end of the net, first match kept.
# The top's buses meet the partitions' pins, a partition's its ports.
set interfaces {
  scan      {scan_in*}         {scan_in* scan_out*}
  pixel     {pix_*}            {}
  converter {cnv_*}            {cnv_*}
  control   {ctl_*}            {ctl_*}
  report    {load_* stat_*}    {load_* stat_*}
  emitter   {}                 {emit_*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc interface_pin {object} {
  if {[is_port $object]} {
    return 1
  }
  return [expr {[kind [$object getInst]] in {block memory}}]
}

proc net_class {driver sinks} {
  foreach {name sources loads} $::interfaces {
    if {$driver ne "" && [interface_pin $driver] && [matches [pin_name $driver] $sources]} {
      return $name
    }
    foreach sink $sinks {
      if {($name eq "scan" && [is_scan_sink $sink])
          || ([interface_pin $sink] && [matches [pin_name $sink] $loads])} {
        return $name
      }
    }
  }
  return other
}

# Length of a net from its driver to its loads, and its count of loads
set trees {}
proc tree {net} {
  if {[dict exists $::trees $net]} {
    return [dict get $::trees $net]
  }
  set driver [net_driver $net]
  set sinks [final_sinks $net]
  set xs {}
  set ys {}
  foreach object [concat [expr {$driver eq "" ? {} : [list $driver]}] $sinks] {
    lassign [location $object] x y
    lappend xs $x
    lappend ys $y
  }
  set length 0.0
  if {[llength $xs]} {
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  }
  set result [list $driver $length [llength $sinks]]
  dict set ::trees $net $result
  return $result
}

# A net with more loads than one driver may take got its buffers for
# fanout. On one within that limit they serve the wire, as repeaters
# where it is long, and otherwise setup. Each cell takes the class of the
# loads behind it.
set repeater_length [lindex $::env(CLASSIFY_LENGTH_BINS) 0]
foreach inst $added {
  if {[assigned $inst] || [kind $inst] ni {buffer inverter}} continue
  set net [root_net $inst]
  if {$net eq ""} continue
  lassign [tree $net] driver length loads
  set group [net_class $driver [final_sinks [signal_net $inst output]]]
  if {$loads > $::env(CLASSIFY_MAX_FANOUT)} {
    assign $inst fanout $group [format %.1f $length]
  } elseif {$length >= $repeater_length} {
    assign $inst repeater $group [format %.1f $length]
  }
}

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

foreach inst $added {
  if {[assigned $inst]} continue
  switch [kind $inst] {
    buffer - inverter { assign $inst setup buffer }
    logic             { assign $inst setup logic }
  }
}

# ----------------------------------------------------------------------
# Cells and hold endpoints
# ----------------------------------------------------------------------

foreach inst $added {
  set master [$inst getMaster]
  if {[assigned $inst]} {
    lassign [dict get $class $inst] name group length
  } else {
    lassign [list unclassified [kind $inst] -] name group length
  }
  record cell [$inst getName] [$master getName] [format %.4f [area $master]] $name $group $length
}

# Scan inputs by what drives them
set scan_drivers {}
dict for {name inst} $routed {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [kind $inst] ne "sequential" || [$iterm getNet] eq "NULL"} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    set source none
  } elseif {[is_port $driver]} {
    set source port
  } elseif {[assigned [$driver getInst]]} {
    set source [join [lrange [dict get $class [$driver getInst]] 0 1] .]
  } elseif {[kind [$driver getInst]] eq "sequential"} {
    set source register
  } else {
    set source logic
  }
  dict incr scan_drivers $source
}
dict for {source count} $scan_drivers {
  record scan_input $source $count
}

dict for {group sinks} $class_endpoints {
  set slacks [hold_slacks [lmap sink [dict keys $sinks] {sta_pin $sink}] $::fast_scenes]
  foreach sink [dict keys $sinks] {
    set name [sink_name $sink]
    set slack [expr {[dict exists $slacks $name] ? [format %.2f [dict get $slacks $name]] : "none"}]
    record endpoint $group $name $slack
  }
}
close $output
utl::info FLW 1003 "classify: [llength $added] added cells, $removed synthesized cells gone"
