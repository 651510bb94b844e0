# ----------------------------------------------------------------------
# post_cts.tcl                Spine, port budgets and repair
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Spine and taps, then the delay ahead of the top's tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}
global_connect

# ----------------------------------------------------------------------
# Port budgets from the mean arrival
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------

repair_timing_helper -setup

# Hold repair alone may use the delay cells, which the platform bars
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
