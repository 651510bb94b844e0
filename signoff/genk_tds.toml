# ----------------------------------------------------------------------
# genk_tds.toml                Sign-off configuration of the top level
# ----------------------------------------------------------------------

# The bump list is written by make bumps-top from the routed top
include = ["signoff/genk_tds.limits.toml", "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

# Partition views: the routed partition's by default; the early check in
# continuous integration points this at the views of the placed partition.
[vars]
strip_views = "build/genk_strip/views"

[files]
synth = "build/genk_tds/genk_tds.v"
def   = "build/genk_tds/final.def"
gds   = "build/genk_tds/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_tds.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_tds.sdc"]

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }
