# ----------------------------------------------------------------------
# genk_tds_1ghz.toml           Sign-off configuration, top at 1 GHz
# ----------------------------------------------------------------------

# The bump list is the base's, since the grade keeps its outline and grid
include = ["signoff/genk_tds_1ghz.limits.toml", "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

# Function B with every bench run at 1 GHz (make grade-designs)
design = "build/function_b/designs/genk_tds_1ghz.json"

[vars]
strip_views = "build/genk_strip_1ghz/views"

[files]
synth = "build/genk_tds_1ghz/genk_tds.v"
def   = "build/genk_tds_1ghz/final.def"
gds   = "build/genk_tds_1ghz/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genk_tds_1ghz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genk_tds_1ghz.sdc"]

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip_1ghz/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each fault is planted in a copy of the project and its build. make -o
# takes a built file as up to date, so that a check reads the planted
# copy instead of remaking the layout or the timing behind it. A copy
# holds no flat timing of the grade, which follows this run, so the flat
# timing and clock budget faults time the flows' netlists and parasitics
# in the one mode and corner that they need.

# Flat timing, a core clock of 900 ps
[[fault]]
name    = "flat_clock_period"
patch   = "tests/faults/clock_period_1ghz.patch"
command = "make flat-timing FLAT_SOURCE=flow STRIP_BUILD=build/genk_strip_1ghz TOP_BUILD=build/genk_tds_1ghz FLAT_SDC=constraints/genk_tds_1ghz.sdc FLAT_BUILD=build/flat_check FLAT_MODES=func FLAT_CORNERS=SS"
says    = "check_flat_timing: FAIL"
needs   = ["build/genk_strip_1ghz/final.v", "build/genk_strip_1ghz/final.spef", "build/genk_tds_1ghz/final.v", "build/genk_tds_1ghz/final.spef"]
release = true

# Clock budget, the port registers of one partition clocked late. The
# planted arrivals are newer than the session's inputs, so the check reads
# them; without the fault the check times the session itself.
[[fault]]
name    = "partition_clock_late"
build   = "make build/flat_check/func_SS/clock_arrivals.tsv FLAT_SOURCE=flow STRIP_BUILD=build/genk_strip_1ghz TOP_BUILD=build/genk_tds_1ghz FLAT_SDC=constraints/genk_tds_1ghz.sdc FLAT_BUILD=build/flat_check && python3 tests/faults/delay_partition_clock.py build/flat_check/func_SS/clock_arrivals.tsv 'g_strip[5].u_strip'"
command = "make check-clocks FLAT_SOURCE=flow STRIP_BUILD=build/genk_strip_1ghz TOP_BUILD=build/genk_tds_1ghz FLAT_SDC=constraints/genk_tds_1ghz.sdc FLAT_BUILD=build/flat_check"
says    = "off the mean of clk"
needs   = ["build/genk_strip_1ghz/final.v", "build/genk_strip_1ghz/final.spef", "build/genk_tds_1ghz/final.v", "build/genk_tds_1ghz/final.spef"]

# Four-state reset, the core reset synchronizer never reset
[[fault]]
name    = "reset_sync_tied"
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_tds_1ghz/final.v RESETN 1 'u_reset_ctrl.u_core_sync.stage1$_DFF_PN0_' 'u_reset_ctrl.u_core_sync.stage2$_DFF_PN0_'"
command = 'make check-reset-x NETLIST="build/genk_tds_1ghz/final.v build/genk_strip_1ghz/final.v" CHECKS_BUILD=build/checks_1ghz RESET_TB="build/function_b/tests/reset/genk_gate_reset_check.sv build/function_b/tests/reset/genk_reset_xcheck_tb.sv"'
says    = "not idle"
needs   = ["build/genk_tds_1ghz/final.v", "build/genk_strip_1ghz/final.v"]

# Scan shift, one partition's scan enable tied low
[[fault]]
name    = "partition_scan_enable_cut"
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_tds_1ghz/final.v scan_en 0 'g_strip[4].u_strip'"
command = "make check-scan-top STRIP_NETLIST=build/genk_strip_1ghz/final.v TOP_NETLIST=build/genk_tds_1ghz/final.v CHECKS_BUILD=build/checks_1ghz"
says    = "SCAN SHIFT FAIL"
needs   = ["build/genk_tds_1ghz/final.v", "build/genk_strip_1ghz/final.v"]

# Floorplan, one emitter command pin left on the west edge
[[fault]]
name    = "emitter_pin_west"
build   = "python3 tests/faults/move_def_shape.py build/genk_tds_1ghz/placed.def pin 'emit_cmd[31]' --dx-um -321.818"
command = "python3 scripts/check_top_floorplan.py --def build/genk_tds_1ghz/placed.def --config flow/genk_tds/config.mk --lef build/genk_tds_1ghz/abstract/genk_strip.lef --emit-edge east"
says    = "pin emit_cmd[31] is not on the east edge"
needs   = ["build/genk_tds_1ghz/placed.def"]

# Bumps, one bump of the committed list moved
[[fault]]
name    = "bump_moved"
patch   = "tests/faults/bump_moved.patch"
command = "make -o build/genk_tds_1ghz/final.gds check-bumps-top TOP_BUILD=build/genk_tds_1ghz"
says    = "+sources.VDD"
needs   = ["build/genk_tds_1ghz/final.def"]

# Written budgets, the converter outputs left at the base's 500 ps
[[fault]]
name    = "converter_budget_loosened"
build   = "python3 tests/faults/loosen_port_budget.py build/genk_tds_1ghz/final.sdc 'cnv_*' output 500"
command = "python3 scripts/check_port_budgets.py --sdc build/genk_tds_1ghz/final.sdc --budget 'pix_*:input:556' --budget 'cnv_*:output:611' --budget 'emit_*:output:556'"
says    = "FAIL  cnv_*"
needs   = ["build/genk_tds_1ghz/final.sdc"]
