# ----------------------------------------------------------------------
# place_repair.tcl            Setup repair before legalization
# ----------------------------------------------------------------------

# The control and report buses run up to 300 um from the west region to
# the far partitions. repair_design buffers them for slew alone, so a setup
# pass rebuffers them for delay before detailed placement.
estimate_parasitics -placement
repair_timing_helper -setup
