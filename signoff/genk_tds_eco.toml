# ----------------------------------------------------------------------
# genk_tds_eco.toml            Sign-off configuration, top revision
# ----------------------------------------------------------------------

# The revised budgets are read first, although the locked limits' base
# budgets still bind for the same ports
include = ["signoff/genk_tds_eco.budgets.toml", "signoff/genk_tds.limits.toml",
           "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

[vars]
strip_views = "build/genk_strip_eco/views"
top_sdc     = "constraints/genk_tds_eco.sdc"

[files]
synth = "build/genk_tds/genk_tds.v"
def   = "build/genk_tds_eco/final.def"
gds   = "build/genk_tds_eco/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$top_sdc"]

[[mode]]
name = "shift"
sdc  = ["$top_sdc"]

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip_eco/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }

# ----------------------------------------------------------------------
# Frozen against the routed base
# ----------------------------------------------------------------------

# Only the emitter command pins move, to the east edge. The repeaters on
# the bus are new cells, so no cell of the base is moved or removed.
[frozen]
start  = "build/genk_tds/final.def"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["emit_cmd*"]
reason = "the emitter command bus moves to the east edge in the revision, with its pins"
