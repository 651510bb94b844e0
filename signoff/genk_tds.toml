# ----------------------------------------------------------------------
# genk_tds.toml                Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/genk_tds.limits.toml"
design = "designs/genk_tds.json"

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
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------

# Scan, test and any port in shift: the top's own budgets, at least 20% of
# the period outside the block
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ----------------------------------------------------------------------
# Partition and memories
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through synchronizers"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that end each partition chain and follow the reg_clk head of chain 0"
