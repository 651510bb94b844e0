# ----------------------------------------------------------------------
# pre_grt.tcl                  Slew margin and old reports before routing
# ----------------------------------------------------------------------

# Long repeated wires along the strip read a few percent slower once
# extracted than on global routes, so the repair of slew after global
# routing aims 10% under the limit.
set ::env(SLEW_MARGIN) 10

# A route that ends without overflow writes no congestion report, and the
# router leaves the one of an earlier run in place. Old reports go first,
# so that those left describe this route.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# The tree's repair left every end 10 ps of hold. Here only ends that fell
# under 5 ps on the global routes are mended, rather than every end that
# meets the tree's margin narrowly.
set ::env(HOLD_SLACK_MARGIN) 5
