# ----------------------------------------------------------------------
# post_cts.tcl                 Port budgets and repair behind the tree
# ----------------------------------------------------------------------

# The constraints are read again now that the tree stands, so that the
# port delays count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(STRIP_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------

repair_timing_helper -setup

# The platform bars every xp cell, the delay cells among them. Hold repair
# alone gets them back, since each gives up to three times the delay of a
# buffer of the same area. The input ports' zero minimum delay and the
# memories' 50 ps hold time both call for it.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
