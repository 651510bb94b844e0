# ----------------------------------------------------------------------
# pre_grt.tcl                  Repair margins on global routes
# ----------------------------------------------------------------------

# Long repeated wires along the strip read a few percent slower once
# extracted than on global routes, so the repair of slew after global
# routing aims 10% under the limit.
set ::env(SLEW_MARGIN) 10
