# ----------------------------------------------------------------------
# genk_strip.common.toml       Partition sign-off shared by the revisions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Each configuration names its constraints as strip_sdc

[[mode]]
name = "func"
sdc  = ["$strip_sdc"]

[[mode]]
name = "shift"
sdc  = ["$strip_sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Ports beyond the pixel and converter budgets, which each revision gives.
# Inputs from the top's registers arrive at least 20 ps after the mean
# clock arrival, which the top's hold checks on the partition's views hold.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3
input_ns  = [0.02, 0.4]
output_ns = [0.0, 0.2]

[[timing.port]]
name     = ["ctl_*"]
modes    = ["func"]
input_ns = [0.02, 0.667]

[[timing.port]]
name      = ["load_*", "stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.667]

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that end each partition chain and follow the reg_clk head of chain 0"
