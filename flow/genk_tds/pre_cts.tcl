# ----------------------------------------------------------------------
# pre_cts.tcl                 Partitions off the clock net
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# The builder would put the partitions on a macro tree of its own, timed
# against its guess of their inner latency. Their clock pins come off
# the clock net here and hang on the spine after the tree is built.
foreach strip [strip_instances] {
  [$strip findITerm clk] disconnect
}
