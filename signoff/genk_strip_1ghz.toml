# ----------------------------------------------------------------------
# genk_strip_1ghz.toml         Sign-off configuration, partition at 1 GHz
# ----------------------------------------------------------------------

include = ["signoff/genk_strip_1ghz.limits.toml", "signoff/genk_strip.common.toml"]

# Function B with every bench run at 1 GHz (make grade-designs)
design = "build/function_b/designs/genk_strip_1ghz.json"

[vars]
strip_sdc = "constraints/genk_strip_1ghz.sdc"

# The grade's own layout (make grade-strip)
[files]
synth = "build/genk_strip_1ghz/genk_strip.v"
def   = "build/genk_strip_1ghz/final.def"
gds   = "build/genk_strip_1ghz/final.gds"

# ----------------------------------------------------------------------
# Pixel and converter budgets
# ----------------------------------------------------------------------

# The base's, which hold the next stepping's 556 ps and 611 ps at the top
# with its 56 ps share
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
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_strip_1ghz/final.v SE 0 'u_allocator.busy_cycles[0][2]$_SDFFE_PP0P_'"
command = "make check-scan-strip STRIP_NETLIST=build/genk_strip_1ghz/final.v CHECKS_BUILD=build/checks_1ghz"
says    = "SCAN SHIFT FAIL"
needs   = ["build/genk_strip_1ghz/final.v"]

# Floorplan, one memory moved off the east edge
[[fault]]
name    = "macro_off_edge"
build   = "python3 tests/faults/move_def_shape.py build/genk_strip_1ghz/placed.def component 'u_estimate.g_memory[2].u_ram.u_macro' --dx-um -0.54"
command = "make -o build/genk_strip_1ghz/placed.def check-strip-floorplan STRIP_BUILD=build/genk_strip_1ghz"
says    = "off the east edge"
needs   = ["build/genk_strip_1ghz/placed.def"]

# SLVT share, half the LVT cells made SLVT
[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/raise_slvt_share.py build/genk_strip_1ghz/final.v"
command = "python3 scripts/check_vt_share.py --max-pct 32 build/genk_strip_1ghz/final.v"
says    = "against 32%: FAIL"
needs   = ["build/genk_strip_1ghz/final.v"]

# Spare reach, spare group 2 of the estimate memories' column placed 30 um
# south, beside group 1
[[fault]]
name    = "spare_group_misplaced"
build   = "python3 tests/faults/move_def_shape.py build/genk_strip_1ghz/final.def component 'spare_02_*' --every --dy-um -30"
command = "make check-spares-strip STRIP_BUILD=build/genk_strip_1ghz"
says    = "spare_reach: FAIL"
needs   = ["build/genk_strip_1ghz/final.def"]

# Added cell classification, one delay cell made a flip-flop that no class
# takes
[[fault]]
name    = "unclassified_cell"
build   = "make classify-plant-strip STRIP_BUILD=build/genk_strip_1ghz CLASSIFY_PLANT_TO=build/genk_strip_1ghz/orfs/results/asap7/genk_strip/base/6_final.odb"
command = "make grade-classify-strip"
says    = "added cells in no class"
needs   = ["build/genk_strip_1ghz/orfs/results/asap7/genk_strip/base/6_final.odb", "build/genk_strip_1ghz/genk_strip.v",
           "build/genk_strip_1ghz/final.spef", "build/genk_strip_1ghz/final.sdc"]
