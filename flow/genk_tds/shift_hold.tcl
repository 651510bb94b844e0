# ----------------------------------------------------------------------
# shift_hold.tcl              Hold repair in scan shift
# ----------------------------------------------------------------------

# Shift times reg_clk and clk from one source, so the paths between them,
# which functional timing leaves to the crossings, get a hold check. The
# database is read with the shift constraints alone, since constraints
# read in one session add up and the functional ones would cut those
# paths. The flow's own constraints of the stage stay as they were.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SHIFT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

set ::env(SIGNOFF_MODE)   shift
set ::env(TEST_PINS_FREE) 0
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/$stage.odb
