# ----------------------------------------------------------------------
# config.mk                    Flow settings of the partition genk_strip
# ----------------------------------------------------------------------

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR  := $(REPO_ROOT)/flow

export STRIP_BUILD ?= $(REPO_ROOT)/build/genk_strip

# ----------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------

export DESIGN_NAME         = genk_strip
export DESIGN_NICKNAME     = genk_strip
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(STRIP_BUILD)/genk_strip.v
export SDC_FILE            = $(REPO_ROOT)/constraints/genk_strip.sdc

# The flow times scan_en and test_mode as free inputs, so shift paths get
# repaired with the rest. Sign-off fixes them per mode.
export TEST_PINS_FREE      = 1

export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY     = fake.*

# The platform assigns this list after the design's settings. Override
# keeps DFFHQx4 out, since it has no scan twin, and lets repair size the
# SDFH scan flip-flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# DIE_AREA and CORE_AREA, derived from the netlist by outline.tcl
-include $(STRIP_BUILD)/outline.mk

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/genk_strip/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl

# The same halo for the macro placer's soft blockages and for the rows
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export TAPCELL_TCL          = $(FLOW_DIR)/genk_strip/tapcell.tcl

export PDN_TCL              = $(FLOW_DIR)/genk_strip/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/genk_strip/post_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/genk_strip/pre_detail_place.tcl

# Spare groups, 1.5% of the routed cells in groups of 15, nearer
# together beside the qualifier, the allocator and the control
# registers. They keep out of the mapper rows beside the estimate
# memories (x, y in um), where global routing is tightest at about
# (6.8, 134.5) um.
export SPARE_GROUPS       = 13
export SPARE_FOCUS        = u_qualifier.* u_allocator.* u_ctl.*
export SPARE_FOCUS_WEIGHT = 1.5
export SPARE_KEEPOUT      = 0 124 25.92 146

# The rows are about 40% full at placement. A target close to that
# spreads the logic evenly along the strip, whose vertical tracks overflow
# wherever the placer packs it tighter.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven global placement buffers and sizes as it places, and kept
# about 700 cells that the repairs after it did not need. Placed without
# it, the partition ends with more setup and hold slack and fewer cells.
export GPL_TIMING_DRIVEN      = 0

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The Makefile names the corners of each stage: the slow one alone up to
# placement, slow and fast from the clock tree on, and one at a time for
# the timing views. The memories have one typical view for every corner.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The hooks read the constraints again once the tree stands, and the flow
# no longer names them by then
export STRIP_SDC = $(SDC_FILE)

export PRE_CTS_TCL  = $(FLOW_DIR)/genk_strip/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/genk_strip/post_cts.tcl

# The builder's own limits on slew and skew come from the tool include as
# CTS_LIMITS. The tree is SLVT, since its latency adds to the top's spine
# in the top's insertion delay. In LVT it reached 251 ps at the slow
# corner, and the deepest register lay 359 ps behind the top's clock port.
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                      -root_buf BUFx12f_ASAP7_75t_SL \
                      $(CTS_LIMITS)

# Repair waits for the post-tree hook, where the port budgets count from
# the mean arrival of the built tree. Hold keeps a reserve, since flat
# timing at the top reads hold inside a block some 5 ps worse.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Setup repair keeps 40 ps. Without a margin it stops at zero slack,
# and the routed figure rests on the placement draw. The draw with the
# spare groups left the mean update adders at +40 ps after routing,
# against +55 ps in release 1.2.
export SETUP_SLACK_MARGIN     = 40

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/genk_strip/pre_grt.tcl

# Fillers alone close the rows. Decap cells carry M1 shapes, which could
# meet the signal wires, since fill follows detailed routing.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
