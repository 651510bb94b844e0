# ----------------------------------------------------------------------
# genk_strip_eco.toml          Sign-off configuration, partition revision
# ----------------------------------------------------------------------

include = ["signoff/genk_strip.limits.toml", "signoff/genk_strip.common.toml"]

[files]
synth = "build/genk_strip/genk_strip.v"
def   = "build/genk_strip_eco/final.def"
gds   = "build/genk_strip_eco/final.gds"

# ----------------------------------------------------------------------
# Pixel and converter budgets
# ----------------------------------------------------------------------

# The revision's top budgets of 556 ps and 611 ps with the top's 56 ps
# share, as derived in the specification, section 8. The partition's
# constraints keep the base's 620 ps and 676 ps, which hold these.
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name      = ["cnv_*"]
modes     = ["func"]
output_ns = [0.0, 0.667]

# ----------------------------------------------------------------------
# Frozen against the routed base
# ----------------------------------------------------------------------

# The revision leaves the partition as routed, so nothing is excepted
[frozen]
start  = "build/genk_strip/final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the revision's budgets are held by the base's partition constraints, so the partition is not changed"
