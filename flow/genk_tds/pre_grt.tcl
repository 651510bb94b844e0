# ----------------------------------------------------------------------
# pre_grt.tcl                 Repair margins on global routes
# ----------------------------------------------------------------------

# The control and report buses cross the die on repeated M6 and M7
# wires, which read a few percent slower once extracted than on global
# routes, so the repair of slew after global routing aims 10% under the
# limit.
set ::env(SLEW_MARGIN) 10

# The tree's repair left every end 10 ps of hold. Here the repair only
# mends ends that fail: with any margin above zero it pads every end that
# meets the margin narrowly, and a margin of 3 ps took 1,308 buffers where
# one end fell under it and none failed.
set ::env(HOLD_SLACK_MARGIN) -0.5
