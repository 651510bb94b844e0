# ----------------------------------------------------------------------
# pins.tcl                    Top pins of the 1 GHz grade
# ----------------------------------------------------------------------

# The base's pins, then the emitter command bus of the next stepping on the
# east edge. Each emit_cmd pin keeps the M4 track and the order that the
# base gives it at the north end of the west edge, level with the north
# band that carries the bus across the die.
source [file join [file dirname [info script]] .. genk_tds pins.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Tracks already taken on the east edge, by layer and centre
array unset ::east_taken
array set ::east_taken {}
set east_x [expr {round(($::die_width - $::pin_length) * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $east_x} {
        set ::east_taken([[$box getTechLayer] getName],[expr {([$box yMin] + [$box yMax]) / 2}]) [$bterm getName]
      }
    }
  }
}

set moved 0
foreach port [ports_matching emit_cmd*] {
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[info exists ::east_taken($layer,$centre)]} {
    utl::error FLW 960 "$port: track $layer at [microns $centre] um is taken on the east edge by $::east_taken($layer,$centre)."
  }
  set ::east_taken($layer,$centre) $port
  place_pin -pin_name $port -layer $layer \
    -location [list [expr {$::die_width - $::pin_length / 2}] [microns $centre]] \
    -pin_size [list $::pin_length [microns [expr {[$box yMax] - [$box yMin]}]]]
  incr moved
}
if {$moved != 32} {
  utl::error FLW 961 "Expected 32 emit_cmd pins, moved $moved."
}
puts "Grade pins: $moved emit_cmd pins on the east edge"
