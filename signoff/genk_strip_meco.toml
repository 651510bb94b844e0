# ----------------------------------------------------------------------
# genk_strip_meco.toml         Sign-off configuration, partition metal-only
# ----------------------------------------------------------------------

include = ["signoff/genk_strip.limits.toml", "signoff/genk_strip.common.toml"]

# Function B: the design files of the patched copy (make function-b)
design = "build/function_b/designs/genk_strip.json"

[vars]
strip_sdc = "constraints/genk_strip.sdc"

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The synthesized function-B netlist (make synth-function-b), and the
# layout of the metal-only stage (make meco-strip)
[files]
synth = "build/function_b/genk_strip.v"
def   = "build/genk_strip_meco/final.def"
gds   = "build/genk_strip_meco/final.gds"

# ----------------------------------------------------------------------
# Pixel and converter budgets
# ----------------------------------------------------------------------

# The budget revision's, which the metal-only revision keeps
[[timing.port]]
name     = ["pix_*"]
modes    = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name      = ["cnv_*"]
modes     = ["func"]
output_ns = [0.0, 0.667]

# ----------------------------------------------------------------------
# Frozen against the routed budget revision
# ----------------------------------------------------------------------

# Function B is made with spare cells and wiring on M1 to M4 alone
[frozen]
start  = "build/genk_strip_eco/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "function B is a metal-only change on M1 to M4 with spare cells, so every cell and its place, and all wiring above M4, stay as the budget revision's"

# The frozen table guards the tree's cells but not its wires on M1 to M4,
# so the rerouted nets are held to the patch's own
[[goal]]
figure = "nets_rerouted"
min    = 44
max    = 44

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Patch, one spare gate's second input put on its first input's net
[[fault]]
name    = "patch_input_rewired"
build   = "python3 tests/faults/rewire_patch.py eco/genk_strip/function_b.eco"
command = "python3 scripts/meco_patch.py --level strip --routed build/genk_strip_eco/final.v --synth build/function_b/genk_strip.v --check eco/genk_strip/function_b.eco"
says    = "METAL-ONLY PATCH FAIL"
needs   = ["build/genk_strip_eco/final.v", "build/function_b/genk_strip.v"]

# Wiring, one wire of a net outside the patch moved by one unit
[[fault]]
name    = "held_wire_moved"
build   = "python3 tests/faults/move_def_wire.py build/genk_strip_meco/final.def _00004_"
command = "tclsh eco/common/compare_wiring.tcl build/genk_strip_eco/final.def build/genk_strip_meco/final.def build/genk_strip_meco/meco/nets.txt 'M1 M2 M3 M4' 'VIA12 VIA23 VIA34'"
says    = "FAIL"
needs   = ["build/genk_strip_eco/final.def", "build/genk_strip_meco/final.def", "build/genk_strip_meco/meco/nets.txt"]

# Clock tree, one clock buffer moved by one site
[[fault]]
name    = "clock_buffer_moved"
build   = "bash tests/faults/alter_revision.sh strip-meco --shift-tree-cell"
command = "make check-clock-tree-strip REVISION_STRIP_BASE=build/genk_strip_eco/final.def REVISION_STRIP_DEF=build/genk_strip_meco/final.def"
says    = "FAIL  clock tree differs"
needs   = ["build/genk_strip_eco/final.def", "build/genk_strip_meco/final.def"]
