# ----------------------------------------------------------------------
# post_pdn.tcl                 Grid check, then the port pins
# ----------------------------------------------------------------------

# Pins go in after the grid, so that the vertical ones keep off the
# straps. The flow runs hooks inside a procedure, and both scripts share
# names with their own procedures, so they run at the global level.
set here [file dirname [info script]]
uplevel #0 [list source $here/../common/check_supply.tcl]
uplevel #0 [list source $here/pins.tcl]
