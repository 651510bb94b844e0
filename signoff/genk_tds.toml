# ----------------------------------------------------------------------
# genk_tds.toml                Sign-off configuration of the top level
# ----------------------------------------------------------------------

# The bump list is written by make bumps-top from the routed top
include = ["signoff/genk_tds.limits.toml", "signoff/genk_tds.bumps.toml", "signoff/genk_tds.common.toml"]

design = "designs/genk_tds.json"

# Partition views: the routed partition's by default; the early check in
# continuous integration points this at the views of the placed partition.
[vars]
strip_views = "build/genk_strip/views"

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
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "genk_strip"
lef  = "$strip_views/genk_strip.lef"
gds  = "build/genk_strip/final.gds"
lib  = { slow = "$strip_views/genk_strip_slow.lib", fast = "$strip_views/genk_strip_fast.lib", typical = "$strip_views/genk_strip_typical.lib" }

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each fault is planted in a copy of the project and its build. make -o
# takes a built file as up to date, so that a check reads the planted
# copy instead of remaking the layout or the timing behind it. The faults
# of flat timing, the clock budgets and the hand-off stand in the top
# revision's configuration, whose run follows those steps of the base.

# Flat timing, a core clock of 1 GHz. A copy holds only the sign-off runs'
# reports, so this session reads the flows' netlists and parasitics, and
# only in the mode and corner where the period counts.
[[fault]]
name    = "flat_clock_period"
patch   = "tests/faults/clock_period.patch"
command = "make flat-timing FLAT_SOURCE=flow FLAT_BUILD=build/flat_check FLAT_MODES=func FLAT_CORNERS=SS"
says    = "check_flat_timing: FAIL"
needs   = ["build/genk_strip/final.v", "build/genk_strip/final.spef", "build/genk_tds/final.v", "build/genk_tds/final.spef"]
release = true

# Four-state reset, the core reset synchronizer never reset
[[fault]]
name    = "reset_sync_tied"
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_tds/final.v RESETN 1 'u_reset_ctrl.u_core_sync.stage1$_DFF_PN0_' 'u_reset_ctrl.u_core_sync.stage2$_DFF_PN0_'"
command = 'make check-reset-x NETLIST="build/genk_tds/final.v build/genk_strip/final.v"'
says    = "not idle"
needs   = ["build/genk_tds/final.v", "build/genk_strip/final.v"]

# Register port resets, the port's decisions read the raw resets again
[[fault]]
name    = "port_ready_raw"
patch   = "tests/faults/port_reset_raw.patch"
command = "make check-port-reset"
says    = "PORT RESET FAIL"

# Scan shift, one partition's scan enable tied low
[[fault]]
name    = "partition_scan_enable_cut"
build   = "python3 tests/faults/tie_netlist_pin.py build/genk_tds/final.v scan_en 0 'g_strip[4].u_strip'"
command = "make check-scan-top STRIP_NETLIST=build/genk_strip/final.v TOP_NETLIST=build/genk_tds/final.v"
says    = "SCAN SHIFT FAIL"
needs   = ["build/genk_tds/final.v", "build/genk_strip/final.v"]

# Floorplan, one partition off its slot, widening a channel
[[fault]]
name    = "partition_off_slot"
build   = "python3 tests/faults/move_def_shape.py build/genk_tds/placed.def component 'g_strip[5].u_strip' --dx-um 2.16"
command = "make -o build/genk_tds/placed.def check-top-floorplan"
says    = "channel west of partition 5 is"
needs   = ["build/genk_tds/placed.def"]

# Bumps, one bump of the committed list moved
[[fault]]
name    = "bump_moved"
patch   = "tests/faults/bump_moved.patch"
command = "make -o build/genk_tds/final.gds check-bumps-top"
says    = "+sources.VDD"
needs   = ["build/genk_tds/final.def"]

