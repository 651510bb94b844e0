# ----------------------------------------------------------------------
# metal_only_route.tcl        Routing of the patch nets alone
# ----------------------------------------------------------------------

# A scratch session from the patched DEF. Every net outside the patch
# becomes special wiring, which the router keeps as fixed obstacles,
# because its incremental mode moves neighbours and clock wires.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set report [open $::env(MECO_REPORT) a]
proc note {text} {
  puts $::report $text
  puts $text
}

set patch_nets {}
set channel [open $::env(MECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $name] ne "NULL"} {
    dict set patch_nets $name 1
  }
}
close $channel

# ----------------------------------------------------------------------
# Branches of the nets that keep their wiring
# ----------------------------------------------------------------------

# Each branch is a net of its own here, from the kept net's anchor pin to
# its new pins. The kept wiring is held without the shapes on the anchor
# pin, so that the branch can reach it.
set anchors {}
set channel [open $::env(MECO_BRANCHES)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 0]
  set net  [$block findNet $name]
  set branch [odb::dbNet_create $block "meco_branch_$name"]
  foreach {inst pin} [lrange $line 1 end] {
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  set anchor [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
  dict set anchors $name [$anchor getBBox]
  dict unset patch_nets $name
  dict set patch_nets [$branch getName] 1
}
close $channel

# A trimmed net keeps its wiring, held without the shapes on its cut pins
set trimmed {}
set channel [open $::env(MECO_TRIMS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line ne ""} {
    dict set trimmed [lindex $line 0] [lindex $line 1]
    dict unset patch_nets [lindex $line 0]
  }
}
close $channel

proc touches {shape box} {
  expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] &&
        [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]}
}

proc touches_any {shape boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------

set shape     [odb::dbShape]
set shapes    [odb::dbWireShapeItr]
set held      0
foreach net [$block getNets] {
  if {[dict exists $patch_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[dict exists $anchors [$net getName]] && [touches $shape [dict get $anchors [$net getName]]]} {
        continue
      }
      if {[dict exists $trimmed [$net getName]] && [touches_any $shape [dict get $trimmed [$net getName]]] &&
          ([$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] eq "M1" : [[$shape getTechLayer] getName] eq "M1")} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
note [format "%-32s %6d" "nets held as special wiring" $held]

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set bottom $::env(MECO_BOTTOM_LAYER)
set top    $::env(MECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top

set start [clock milliseconds]
global_route -verbose
set drc_file $::env(MECO_DRC)
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $drc_file -droute_end_iter 64 -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
note [format "%-32s %8.1f s" "routing time" $seconds]

# Markers on held wiring alone are left to the check of the spliced
# layout: a kept net's wiring, held without its anchor pin's shapes, is
# cut into pieces here that the splice joins again.
set violations 0
set held_only  0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach marker [lrange [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]] 0 end] {
    set routed 0
    foreach source [regexp -all -inline {net:\S+} $marker] {
      if {[dict exists $patch_nets [string range $source 4 end]]} {
        set routed 1
      }
    }
    if {$routed} {
      incr violations
    } else {
      incr held_only
    }
  }
  close $channel
}
note [format "%-32s %6d" "router violations" $violations]
note [format "%-32s %6d" "markers on held wiring alone" $held_only]

set unrouted {}
dict for {name flag} $patch_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
note [format "%-32s %6d" "patch nets without wire" [llength $unrouted]]
close $report

if {$violations || [llength $unrouted]} {
  utl::error FLW 721 "Routing of the patch nets is not clean: $violations violations, unrouted [join $unrouted {, }]."
}

write_def $::env(MECO_ROUTED_DEF)
