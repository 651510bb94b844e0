# ----------------------------------------------------------------------
# genk_tds_meco.toml           Sign-off configuration, top metal-only
# ----------------------------------------------------------------------

# The budget revision's budgets are read first, as in its own sign-off
include = ["signoff/genk_tds_eco.budgets.toml", "signoff/genk_tds.limits.toml",
           "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

# Function B: the design files of the patched copy (make function-b)
design = "build/function_b/designs/genk_tds.json"

[vars]
strip_views = "build/genk_strip_meco/views"
top_sdc     = "constraints/genk_tds_eco.sdc"

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The synthesized function-B netlist (make synth-function-b), and the
# layout of the metal-only stage (make meco-top)
[files]
synth = "build/function_b/genk_tds.v"
def   = "build/genk_tds_meco/final.def"
gds   = "build/genk_tds_meco/final.gds"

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

# The partition's metal-only revision, whose pins are the budget
# revision's
[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip_meco/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }

# ----------------------------------------------------------------------
# Frozen against the routed budget revision
# ----------------------------------------------------------------------

# Function B is made with spare cells and wiring on M1 to M4 alone
[frozen]
start  = "build/genk_tds_eco/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "function B is a metal-only change on M1 to M4 with spare cells, so every cell and its place, and all wiring above M4, stay as the budget revision's"

# The frozen table guards the tree's cells but not its wires on M1 to M4,
# so the rerouted nets are held to the patch's own
[[goal]]
figure = "nets_rerouted"
min    = 5
max    = 5

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Patch, the spare AND gate's second input put on its first input's net
[[fault]]
name    = "patch_input_rewired"
build   = "python3 tests/faults/rewire_patch.py eco/genk_tds/function_b.eco"
command = "python3 scripts/meco_patch.py --level top --routed build/genk_tds_eco/final.v --synth build/function_b/genk_tds.v --check eco/genk_tds/function_b.eco"
says    = "METAL-ONLY PATCH FAIL"
needs   = ["build/genk_tds_eco/final.v", "build/function_b/genk_tds.v"]

# Wiring, one wire of a net outside the patch moved by one unit
[[fault]]
name    = "held_wire_moved"
build   = "python3 tests/faults/move_def_wire.py build/genk_tds_meco/final.def _00004_"
command = "tclsh eco/common/compare_wiring.tcl build/genk_tds_eco/final.def build/genk_tds_meco/final.def build/genk_tds_meco/meco/nets.txt 'M1 M2 M3 M4' 'VIA12 VIA23 VIA34'"
says    = "FAIL"
needs   = ["build/genk_tds_eco/final.def", "build/genk_tds_meco/final.def", "build/genk_tds_meco/meco/nets.txt"]

# Clock tree, one clock buffer moved by one site
[[fault]]
name    = "clock_buffer_moved"
build   = "bash tests/faults/alter_revision.sh top-meco --shift-tree-cell"
command = "make check-clock-tree-top REVISION_TOP_BASE=build/genk_tds_eco/final.def REVISION_TOP_DEF=build/genk_tds_meco/final.def"
says    = "FAIL  clock tree differs"
needs   = ["build/genk_tds_eco/final.def", "build/genk_tds_meco/final.def"]
