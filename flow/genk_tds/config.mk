# ----------------------------------------------------------------------
# config.mk                   Flow settings of the top genk_tds
# ----------------------------------------------------------------------

TOP_FLOW          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT         := $(abspath $(TOP_FLOW)/../..)
FLOW_DIR          := $(REPO_ROOT)/flow

export TOP_BUILD  ?= $(REPO_ROOT)/build/genk_tds
TOP_SDC           ?= $(REPO_ROOT)/constraints/genk_tds.sdc
TOP_STRIP_VIEWS    = $(TOP_BUILD)/abstract

# ----------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------

export DESIGN_NAME         = genk_tds
export DESIGN_NICKNAME     = genk_tds
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/genk_tds.v
export SDC_FILE            = $(TOP_SDC)

# The flow times scan_en and test_mode as free inputs, so shift paths get
# repaired with the rest. Sign-off fixes them per mode.
export TEST_PINS_FREE      = 1

export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

# The partitions are hardened blocks with a view for each corner
export ADDITIONAL_LEFS     = $(TOP_STRIP_VIEWS)/genk_strip.lef
export ADDITIONAL_LIBS     = $(TOP_STRIP_VIEWS)/genk_strip_slow.lib
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TOP_STRIP_VIEWS)/genk_strip_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TOP_STRIP_VIEWS)/genk_strip_fast.lib

# The platform assigns this list after the design's settings. Override
# keeps DFFHQx4 out, since it has no scan twin, and lets repair size the
# SDFH scan flip-flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Targets of the outline, in um; floorplan.tcl snaps them to the grid
export TOP_CHANNEL          = 10.0
export TOP_CHANNEL_LIMIT    = 12.0
export TOP_WEST_REGION      = 30.0
export TOP_WEST_UTILIZATION = 0.5
export TOP_BAND             = 12.0
export TOP_EAST_BAND        = 12.0
export TOP_CORE_INSET       = 1.08

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/scan_swap.tcl
export PRE_MACRO_PLACE_TCL  = $(TOP_FLOW)/regions.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export PRE_TAPCELL_TCL      = $(TOP_FLOW)/pins.tcl

# A small halo keeps the channels open to repeaters and clock buffers
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/common/check_supply.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/region_release.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/place_repair.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The partitions own M1 to M5, so the top crosses them on M6 and M7.
# M8 and M9 carry power alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
