# ----------------------------------------------------------------------
# genk_strip.toml              Sign-off configuration of the partition
# ----------------------------------------------------------------------

include = "signoff/genk_strip.limits.toml"
design = "designs/genk_strip.json"

[files]
synth = "build/genk_strip/genk_strip.v"
def   = "build/genk_strip/final.def"
gds   = "build/genk_strip/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_strip.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_strip.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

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
