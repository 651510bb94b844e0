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

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
