# ----------------------------------------------------------------------
# genk_tds_eco.sdc             Top-level constraints of the revision
# ----------------------------------------------------------------------

# The revision keeps every constraint of the base and raises two port
# budgets. A later set_input_delay or set_output_delay on the same ports
# and clock edge replaces the base's value.
source [file join [file dirname [info script]] genk_tds.sdc]

# ----------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------

# Pixel readout and converter bank behind longer repeater chains. The
# emitter command bus keeps 556 ps at the east edge.
set_input_delay  {*}$outside -max 556 [get_ports pix_*]
set_output_delay {*}$outside -max 611 [get_ports cnv_*]
