# ----------------------------------------------------------------------
# check_supply.tcl             Supply pins joined and grids connected
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# Supply pins on a net of their kind
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# One connected grid for each supply net; before placement only the wires
# and the fixed instances can be judged
set options {}
if {$unplaced} {
  lappend options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
    lappend faults "[$net getName]: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "check_supply: $fault"
  }
  error "check_supply: [llength $faults] supply faults"
}
puts "check_supply: every supply pin connected, grids whole"
