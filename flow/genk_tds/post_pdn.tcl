# ----------------------------------------------------------------------
# post_pdn.tcl                Supply checks after the top grid
# ----------------------------------------------------------------------

uplevel #0 [list source [file join [file dirname [info script]] .. common check_supply.tcl]]

# Straps over the partitions' supply segments
# The partition's abstract splits each M5 stripe into segments, and the
# drop analysis feeds each segment on its own, so an M6 strap that lies
# across a boundary would join two segments by one via array. Every strap
# must meet exactly one segment of each stripe it crosses.
set block     [ord::get_db_block]
set crossings 0
set faults    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] is not in R0"
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set segments {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box yMax] - [$box yMin] < 1000} continue
        lappend segments [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                               [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
        set met {}
        foreach segment $segments {
          lassign $segment x1 y1 x2 y2
          if {$x1 < [$sbox xMax] && $x2 > [$sbox xMin] && $y1 < [$sbox yMax] && $y2 > [$sbox yMin]} {
            dict lappend met $x1 $y1
          }
        }
        dict for {column starts} $met {
          incr crossings
          if {[llength $starts] > 1} {
            lappend faults "[$inst getName] [$net getName]: the M6 strap at y = [expr {[$sbox yMin] / 1000.0}] um meets [llength $starts] segments of the stripe at x = [expr {$column / 1000.0}] um"
          }
        }
      }
    }
  }
}
if {$crossings == 0} {
  lappend faults "no M6 strap crosses a partition's M5 supply segment"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "Error: $fault"
  }
  utl::error FLW 993 "[llength $faults] M6 straps join two supply segments of a partition."
}
utl::info FLW 994 "$crossings crossings of M6 straps and partition supply segments, each on one segment."
