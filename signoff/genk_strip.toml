# ----------------------------------------------------------------------
# genk_strip.toml              Sign-off configuration of the partition
# ----------------------------------------------------------------------

include = ["signoff/genk_strip.limits.toml", "signoff/genk_strip.common.toml"]

[files]
synth = "build/genk_strip/genk_strip.v"
def   = "build/genk_strip/final.def"
gds   = "build/genk_strip/final.gds"

# ----------------------------------------------------------------------
# Pixel and converter budgets
# ----------------------------------------------------------------------

# Derived from the top's budgets in the specification, section 6: each
# pixel and converter budget carries the 56 ps of the top's buffer, band
# wire and skew, and the 120 ps reserve for the revised budgets.
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name      = ["cnv_*"]
modes     = ["func"]
output_ns = [0.0, 0.676]
