# ----------------------------------------------------------------------
# pre_cts.tcl                  Clock wire values before the tree
# ----------------------------------------------------------------------

# The tree is routed on M4 and M5, whose resistance is far below the
# platform's default estimate for clock wires
set_wire_rc -clock -layer M5

# The memories stay on the clock net. The tree builder puts their clock
# pins on leaves of the register tree, within 20 ps of the registers'
# mean arrival. Taking them off and joining them to a leaf afterwards
# overloaded that leaf and cost far more hold buffers.
