# ----------------------------------------------------------------------
# genk_strip.toml              Sign-off configuration of the partition
# ----------------------------------------------------------------------

include = ["signoff/genk_strip.limits.toml", "signoff/genk_strip.common.toml"]

design = "designs/genk_strip.json"

[vars]
strip_sdc = "constraints/genk_strip.sdc"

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

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each fault is planted in a copy of the project and its build. make -o
# takes a built file as up to date, so that a check reads the planted
# copy instead of remaking the layout behind it.

# Scan shift, one scan enable tied low
[[fault]]
name    = "scan_enable_cut"
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_strip/final.v SE 0 'u_allocator.busy_cycles[0][2]$_SDFFE_PP0P_'"
command = "make check-scan-strip STRIP_NETLIST=build/genk_strip/final.v"
says    = "SCAN SHIFT FAIL"
needs   = ["build/genk_strip/final.v"]

# Floorplan, one memory moved off the east edge
[[fault]]
name    = "macro_off_edge"
build   = "python3 tests/faults/move_def_shape.py build/genk_strip/placed.def component 'u_estimate.g_memory[2].u_ram.u_macro' --dx-um -0.54"
command = "make -o build/genk_strip/placed.def check-strip-floorplan"
says    = "off the east edge"
needs   = ["build/genk_strip/placed.def"]

# SLVT share, half the LVT cells made SLVT
[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/raise_slvt_share.py build/genk_strip/final.v"
command = "python3 scripts/check_vt_share.py --max-pct 32 build/genk_strip/final.v"
says    = "against 32%: FAIL"
needs   = ["build/genk_strip/final.v"]

# Spare reach, spare group 2 of the estimate memories' column placed 30 um
# south, beside group 1, so that the registers between it and group 3 lie
# over 25 um from a full group
[[fault]]
name    = "spare_group_misplaced"
build   = "python3 tests/faults/move_def_shape.py build/genk_strip/final.def component 'spare_02_*' --every --dy-um -30"
command = "make check-spares-strip"
says    = "spare_reach: FAIL"
needs   = ["build/genk_strip/final.def"]

# Added cell classification, one delay cell made a flip-flop that no class
# takes
[[fault]]
name    = "unclassified_cell"
build   = "make classify-plant-strip CLASSIFY_PLANT_TO=build/genk_strip/orfs/results/asap7/genk_strip/base/6_final.odb"
command = "make classify-strip"
says    = "added cells in no class"
needs   = ["build/genk_strip/orfs/results/asap7/genk_strip/base/6_final.odb", "build/genk_strip/genk_strip.v",
           "build/genk_strip/final.spef", "build/genk_strip/final.sdc"]
