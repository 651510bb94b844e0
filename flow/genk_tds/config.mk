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

# Wire estimates of every stage, from the tool's own setup
export LAYER_PARASITICS_FILE = $(REPO_ROOT)/tools/layer_rc.tcl

# The partitions are hardened blocks with a view for each corner
export ADDITIONAL_LEFS     = $(TOP_STRIP_VIEWS)/genk_strip.lef
export ADDITIONAL_LIBS     = $(TOP_STRIP_VIEWS)/genk_strip_slow.lib
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TOP_STRIP_VIEWS)/genk_strip_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TOP_STRIP_VIEWS)/genk_strip_fast.lib
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(TOP_STRIP_VIEWS)/genk_strip_typical.lib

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
# The status capture band reaches this far past the outermost stat_data
# pins. At 16.2 um rather than 5.4 um, global routing of the west region
# ended without overflow, and setup there rose from +11 to +95 ps.
export TOP_STATUS_REACH     = 16.2
export TOP_CORE_INSET       = 1.08

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export PRE_MACRO_PLACE_TCL  = $(TOP_FLOW)/regions.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export PRE_TAPCELL_TCL      = $(TOP_FLOW)/pins.tcl

# A small halo keeps the channels open to repeaters and clock buffers
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/post_pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/region_release.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/place_repair.tcl

# Spare groups, 1.5% of the routed cells in groups of 15: a lattice of
# two columns at a pitch of 36 um over the west region, two in each port
# band (scan_stitch.tcl), and the rest by register reach, nearer
# together beside the control registers. They keep out of the region's
# rows level with the reg_rdata pins (y = 229 to 241 um), whose
# global-route edge overflows.
export SPARE_GROUPS          = 29
export SPARE_LATTICE_COLUMNS = 2
export SPARE_LATTICE_PITCH   = 36
export SPARE_BAND_GROUPS     = 2
export SPARE_FOCUS           = u_reg_block.* u_sequencer.* u_reset_ctrl.*
export SPARE_FOCUS_WEIGHT    = 1.5
export SPARE_KEEPOUT         = 0 221 30.24 249

export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven global placement kept about 6,700 buffers of its own
# repairs. Without it the repairs after placement add fewer, and setup on
# global routes rose from +14 to +71 ps.
export GPL_TIMING_DRIVEN      = 0
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The hooks read the constraints again once the tree stands, and the flow
# no longer names them by then
export TOP_SDC

export PRE_CTS_TCL  = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# The builder's own limits on slew and skew come from the tool include as
# CTS_LIMITS. Double spacing is kept to the root nets. Given to the upper
# half of every tree, it doubled the tracks of the 64 trees behind the
# zone scheduler's entry gates, which all cross the south of the west
# region on M5 and M7, and global routing overflowed there. The tree is
# SLVT like the spine and the partitions' trees. With an LVT tree the
# top's registers gained on the partitions' from the slow corner to the
# fast one, which put the partitions' registers 28 ps behind the top's
# mean at the fast corner, and every pixel input needed hold delay.
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                      -root_buf BUFx12f_ASAP7_75t_SL \
                      -apply_ndr root_only \
                      $(CTS_LIMITS)

# Spine, taps to the partitions and delay ahead of the top's tree, in
# SLVT, since their delay adds to the insertion delay of every partition
# register. Each tap takes the cell of its list that balances it with the
# others; the last delay buffer ahead of the top's tree likewise.
export CLOCK_ROOT_CELL   = BUFx12f_ASAP7_75t_SL
export CLOCK_SPINE_CELL  = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELLS   = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                           BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL \
                           BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_DELAY_LIMIT = 16

# The view gives the shortest and longest clock path inside a partition.
# Flat timing (make flat-top) put the mean of its registers 6 ps below
# the middle of the two, so the top's tree aims that much earlier.
export CLOCK_VIEW_CORRECTION = -6

# Repair waits for the post-tree hook, where the port budgets count from
# the mean arrival of the built tree. Routing took up to 10 ps of hold
# from scan paths between the tree's leaves. The chains are regrouped by
# leaf first, so few such paths remain, and the tree's repair keeps 12 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 12

# Shift hold repair runs once, on the tree's placement estimate. The
# removal of rst_n at the core synchronizer then lost 3.4 ps to the routed
# wires and 4.5 ps more to sign-off's extraction, and ended at +3.7 ps at
# FF from a margin of 8 ps. 15 ps keeps it above +5 ps.
export SHIFT_HOLD_MARGIN      = 15

# Setup repair keeps 40 ps, as in the partition. The draw with the spare
# groups left the zone scheduler's load adders at +43 ps after routing,
# against +59 ps in release 1.2.
export SETUP_SLACK_MARGIN     = 40

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The partitions own M1 to M5, so the top crosses them on M6 and M7.
# M8 and M9 carry power alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_grt.tcl

# Fillers alone close the rows. Decap cells carry M1 shapes, which could
# meet the signal wires, since fill follows detailed routing.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final.tcl

# The partition's own GDS is merged with its cells as instances. Its
# memories have no layout in the kit.
export STRIP_GDS           ?= $(REPO_ROOT)/build/genk_strip/final.gds
export ADDITIONAL_GDS       = $(STRIP_GDS)
export GDS_ALLOW_EMPTY      = fake.*
