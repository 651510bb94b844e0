# ----------------------------------------------------------------------
# genk_tds.toml                Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/genk_tds.limits.toml"
design = "designs/genk_tds.json"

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
# Partition and memories
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "build/genk_strip/views/genk_strip.lef"
gds  = "build/genk_strip/final.gds"
lib  = { slow = "build/genk_strip/views/genk_strip_slow.lib", fast = "build/genk_strip/views/genk_strip_fast.lib", typical = "build/genk_strip/views/genk_strip_typical.lib" }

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
