# ----------------------------------------------------------------------
# flat_top_estimate.tcl        Placed top netlist and estimated wires
# ----------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}

# The kit's Liberty puts timing groups on some output pins, which the
# reader skips with a warning each
suppress_message STA 1212
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_def $::env(FLAT_DEF)

# ----------------------------------------------------------------------
# Netlist without physical cells
# ----------------------------------------------------------------------

# Taps and fillers have no Liberty view, and the flat session would take
# them for black boxes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp \
                   [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# ----------------------------------------------------------------------
# Wire estimate from placement
# ----------------------------------------------------------------------

source $::env(FLAT_WIRE_RC)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
