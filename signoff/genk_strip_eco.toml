# ----------------------------------------------------------------------
# genk_strip_eco.toml          Sign-off configuration, partition revision
# ----------------------------------------------------------------------

include = ["signoff/genk_strip.limits.toml", "signoff/genk_strip.common.toml"]

design = "designs/genk_strip.json"

[vars]
strip_sdc = "constraints/genk_strip.sdc"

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

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each fault is planted in a copy of the project and its build. The
# layout faults replace the revision's DEF by the base's with the fault
# laid in, as make test-revision-checks does, so that the counts are exact.

# Clock tree, two clock buffers that swap their output nets
[[fault]]
name    = "clock_buffers_swapped"
build   = "bash tests/faults/alter_revision.sh strip --swap-tree-outputs"
command = "make check-clock-tree-strip"
says    = "FAIL  clock tree differs"
needs   = ["build/genk_strip/final.def", "build/genk_strip_eco/final.def"]

# Cell count, one cell past the limit changed
[[fault]]
name    = "cells_over_limit"
build   = "bash tests/faults/alter_revision.sh strip --cells-over-limit"
command = "make count-cells-strip"
says    = "over the limit by 1"
needs   = ["build/genk_strip/final.def", "build/genk_strip_eco/final.def"]

# Equivalence, an AND gate swapped for an OR gate
[[fault]]
name    = "gate_function_swapped"
build   = "python3 tests/faults/swap_netlist_cell.py build/genk_strip_eco/final.v _10913_ OR2x2_ASAP7_75t_L"
command = "make equiv-revision-strip"
says    = "genk_strip differs from the base"
needs   = ["build/genk_strip/final.v", "build/genk_strip_eco/final.v"]
