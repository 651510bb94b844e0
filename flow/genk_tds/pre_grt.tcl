# ----------------------------------------------------------------------
# pre_grt.tcl                 Repair margins on global routes
# ----------------------------------------------------------------------

# The control and report buses cross the die on repeated M6 and M7
# wires, which read a few percent slower once extracted than on global
# routes, so the repair of slew after global routing aims 10% under the
# limit.
set ::env(SLEW_MARGIN) 10

# Ends under 5 ps on the global routes are mended. The scan paths between
# the zone scheduler's gated trees lose up to 9 ps of hold from the tree's
# repair to global route; at a margin of -0.5 ps one of them ended at
# +4.6 ps after extraction, and 5 ps took 147 buffers and left +9.1 ps.
set ::env(HOLD_SLACK_MARGIN) 5
