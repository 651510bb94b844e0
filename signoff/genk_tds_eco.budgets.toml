# ----------------------------------------------------------------------
# genk_tds_eco.budgets.toml    Revised port budgets of the top
# ----------------------------------------------------------------------

# Pixel readout and converter bank sit behind longer repeater chains, and
# the emitter command bus leaves at the east edge. The locked limits'
# entries for the same ports bind ahead of these, in whichever order the
# files are read: the sdc check passes the base's constraints (444 ps and
# 500 ps) under this configuration. The revision's written constraints
# are held to these figures by scripts/check_port_budgets.py in make
# signoff.

[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name      = ["cnv_*"]
modes     = ["func"]
output_ns = [0.0, 0.611]

[[timing.port]]
name      = ["emit_*"]
modes     = ["func"]
output_ns = [0.0, 0.556]
