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

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
note [format "%-32s %6d" "router violations" $violations]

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
