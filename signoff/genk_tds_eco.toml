# ----------------------------------------------------------------------
# genk_tds_eco.toml            Sign-off configuration, top revision
# ----------------------------------------------------------------------

# The revised budgets are read first, although the locked limits' base
# budgets still bind for the same ports
include = ["signoff/genk_tds_eco.budgets.toml", "signoff/genk_tds.limits.toml",
           "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

design = "designs/genk_tds.json"

[vars]
strip_views = "build/genk_strip_eco/views"
top_sdc     = "constraints/genk_tds_eco.sdc"

# Hand-off folder (HANDOFF_BUILD), whose base timing summaries the
# hand-off fault compares with sign-off
handoff     = "build/handoff"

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

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each fault is planted in a copy of the project and its build. The clock
# tree and cell count faults replace the revision's DEF by the base's with
# the fault laid in, as make test-revision-checks does, so that the counts
# are exact.

# Clock tree, one clock buffer moved by one site
[[fault]]
name    = "clock_buffer_moved"
build   = "bash tests/faults/alter_revision.sh top --shift-tree-cell"
command = "make check-clock-tree-top"
says    = "FAIL  clock tree differs"
needs   = ["build/genk_tds/final.def", "build/genk_tds_eco/final.def"]

# Cell count, one cell past the limit changed
[[fault]]
name    = "cells_over_limit"
build   = "bash tests/faults/alter_revision.sh top --cells-over-limit"
command = "make count-cells-top"
says    = "over the limit by 1"
needs   = ["build/genk_tds/final.def", "build/genk_tds_eco/final.def"]

# Equivalence, one emitter bus repeater placed as an inverter
[[fault]]
name    = "repeater_inverted"
build   = "python3 tests/faults/swap_netlist_cell.py build/genk_tds_eco/final.v eco_emit_cmd_7_repeater_1 INVx6_ASAP7_75t_L"
command = "make equiv-revision-top"
says    = "genk_tds differs from the base"
needs   = ["build/genk_tds/final.v", "build/genk_tds_eco/final.v", "build/genk_tds/abstract/genk_strip_slow.lib"]

# Written budgets, the converter outputs left at the base's 500 ps
[[fault]]
name    = "converter_budget_loosened"
build   = "python3 tests/faults/loosen_port_budget.py build/genk_tds_eco/final.sdc 'cnv_*' output 500"
command = "python3 scripts/check_port_budgets.py --sdc build/genk_tds_eco/final.sdc --budget 'pix_*:input:556' --budget 'cnv_*:output:611' --budget 'emit_*:output:556'"
says    = "FAIL  cnv_*"
needs   = ["build/genk_tds_eco/final.sdc"]

# Floorplan, one emitter command pin left on the west edge
[[fault]]
name    = "emitter_pin_west"
build   = "python3 tests/faults/move_def_shape.py build/genk_tds_eco/final.def pin 'emit_cmd[31]' --dx-um -321.818"
command = "python3 scripts/check_top_floorplan.py --def build/genk_tds_eco/final.def --config flow/genk_tds/config.mk --lef build/genk_tds/abstract/genk_strip.lef --emit-edge east"
says    = "pin emit_cmd[31] is not on the east edge"
needs   = ["build/genk_tds_eco/final.def"]

# Bumps, a VDD strap under a bump moved in the revision
[[fault]]
name    = "bump_strap_moved"
build   = "python3 tests/faults/move_def_shape.py build/genk_tds_eco/final.def stripe VDD --layer M9 --at-um 211.58 --dx-um 1.08"
command = "python3 scripts/bump_sources.py build/genk_tds_eco/final.def build/genk_tds_eco/bumps.toml --layer M9 --pitch 43.2 --pad 16 && diff -u signoff/genk_tds.bumps.toml build/genk_tds_eco/bumps.toml"
says    = "+sources.VDD"
needs   = ["build/genk_tds_eco/final.def"]


# ----------------------------------------------------------------------
# Faults of the base's flat timing, clock budgets and hand-off
# ----------------------------------------------------------------------

# make signoff runs these checks of the base before the revision's
# sign-off, so their outputs stand in the copy.

# Flat timing, a boundary path that misses setup
[[fault]]
name    = "flat_boundary_setup"
build   = "python3 tests/faults/break_flat_slack.py build/flat/func_SS"
command = "make -o build/flat/func_SS/summary.tsv -o build/flat/func_FF/summary.tsv -o build/flat/shift_SS/summary.tsv -o build/flat/shift_FF/summary.tsv flat-timing FLAT_SOURCE=signoff FLAT_BUILD=build/flat"
says    = "check_flat_timing: FAIL"

# Clock budget, the port registers of one partition clocked late
[[fault]]
name    = "partition_clock_late"
build   = "python3 tests/faults/delay_partition_clock.py build/flat/func_SS/clock_arrivals.tsv 'g_strip[5].u_strip'"
command = "make -o build/flat/func_SS/clock_arrivals.tsv check-clocks FLAT_SOURCE=signoff FLAT_BUILD=build/flat"
says    = "off the mean of clk"

# Hand-off, one slack figure that differs from sign-off
[[fault]]
name    = "handoff_slack_changed"
build   = "python3 tests/faults/change_handoff_slack.py $handoff/base/genk_tds/timing/summary.rpt func slow setup"
command = "make -o $handoff/base/genk_strip/timing/summary.rpt -o $handoff/base/genk_tds/timing/summary.rpt $handoff/signoff_slack.rpt HANDOFF_BUILD=$handoff HANDOFF_REVISIONS=base"
says    = "more than 2 ps from sign-off"
