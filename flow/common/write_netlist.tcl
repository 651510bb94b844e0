# ----------------------------------------------------------------------
# write_netlist.tcl            Verilog netlist of a saved stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

# Taps, endcaps and fill have no function and no timing view
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_FILE)
