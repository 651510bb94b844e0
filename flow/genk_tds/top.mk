# ----------------------------------------------------------------------
# top.mk                      Top-level flow targets of genk_tds
# ----------------------------------------------------------------------

.PHONY: abstract-strip synth-top floorplan-top place-top check-top-floorplan

TOP_BUILD         ?= build/genk_tds
TOP_THREADS       ?= 4
TOP_CONFIG         = flow/genk_tds/config.mk
TOP_SDC           ?= constraints/genk_tds.sdc
TOP_RTL           ?= rtl/common/genk_pkg.sv \
                     $(filter-out %/genk_pkg.sv %/genk_ram_estimate.sv %/genk_ram_threshold.sv, \
                       $(sort $(wildcard rtl/common/*.sv))) \
                     $(sort $(wildcard rtl/top/*.sv))
TOP_SCRIPTS        = $(TOP_CONFIG) $(sort $(wildcard flow/genk_tds/*.tcl flow/common/*.tcl))
TOP_TOOL_FILES     = tools/tools.mk tools/layer_rc.tcl
TOP_RESULTS        = $(TOP_BUILD)/results/asap7/genk_tds/base
TOP_STAMPS         = $(TOP_BUILD)/stamps
TOP_VIEWS          = $(TOP_BUILD)/abstract
TOP_SYNTH_NETLIST  = $(TOP_BUILD)/genk_tds.v

FLOW_TOP           = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
                     WORK_HOME=$(abspath $(TOP_BUILD)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
                     TOP_SDC=$(abspath $(TOP_SDC))
RUN_TOP            = $(FLOW_TOP) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

abstract-strip: $(TOP_VIEWS)/genk_strip.lef
synth-top: $(TOP_SYNTH_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_BUILD)/placed.def

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# The latest database of the partition flow, placed or beyond
STRIP_DATABASE = $(firstword $(wildcard $(addprefix $(STRIP_RESULTS)/, \
                   6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
STRIP_STAGE    = $(basename $(notdir $(STRIP_DATABASE)))
STRIP_CORNERS  = slow fast typical

# Each corner's timing view is written in a session of its own, since a
# session with both corners gives the fast view the slow clock-to-output.
# The views come from an SDC without set_driving_cell, which would count
# the driver of the clock port into every arc.
$(TOP_STAMPS)/abstract: $(STRIP_DATABASE) $(wildcard $(basename $(STRIP_DATABASE)).spef) \
                         $(STRIP_SDC) $(STRIP_CONFIG) flow/genk_tds/top.mk scripts/segment_supply_pins.py
	@test -n "$(STRIP_DATABASE)" || (echo "abstract-strip: no placed database in $(STRIP_RESULTS)"; false)
	$(content_stamp)

$(TOP_VIEWS)/genk_strip.lef $(TOP_VIEWS)/genk_strip_slow.lib $(TOP_VIEWS)/genk_strip_fast.lib &: $(TOP_STAMPS)/abstract
	rm -rf $(TOP_VIEWS)
	for corner in $(STRIP_CORNERS); do \
	  results=$(TOP_VIEWS)/$$corner/results/asap7/genk_strip/base; \
	  mkdir -p $$results; \
	  cp $(STRIP_DATABASE) $$results/$(STRIP_STAGE).odb; \
	  if [ -f $(basename $(STRIP_DATABASE)).spef ]; then cp $(basename $(STRIP_DATABASE)).spef $$results/; fi; \
	  grep -v '^[[:space:]]*set_driving_cell' $(STRIP_SDC) > $$results/$(STRIP_STAGE).sdc; \
	  $(FLOW_STRIP) WORK_HOME=$(abspath $(TOP_VIEWS))/$$corner CORNERS=$$corner \
	    ABSTRACT_SOURCE=$(STRIP_STAGE) NUM_CORES=$(TOP_THREADS) do-generate_abstract || exit 1; \
	  cp $$results/genk_strip_$$corner.lib $(TOP_VIEWS)/; \
	done
	$(call segment_supply_pins,$(TOP_VIEWS)/slow/results/asap7/genk_strip/base/genk_strip.lef,$(TOP_VIEWS)/genk_strip.lef)
	echo "$(STRIP_DATABASE)" > $(TOP_VIEWS)/source.txt

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The partition is a black box bound to its slow timing view
$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS)/genk_strip_slow.lib tools/tools.mk \
                     $(filter %.tcl,$(SYNTH_TOP))
	$(content_stamp)

$(TOP_SYNTH_NETLIST): $(TOP_STAMPS)/synth
	@test -n "$(SYNTH_TOP)" || (echo "synth-top: tools/tools.mk defines no SYNTH_TOP"; false)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/rtl.f
	$(SYNTH_TOP) $(@D)/rtl.f $(TOP_SDC) $(@D) $(TOP_VIEWS)/genk_strip_slow.lib > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; false)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Constraints are checked on the netlist before the outline is drawn
$(TOP_STAMPS)/floorplan: $(TOP_SYNTH_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/genk_strip.lef \
                         $(TOP_VIEWS)/genk_strip_slow.lib $(TOP_VIEWS)/genk_strip_fast.lib \
                         $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(FLOW_TOP) do-1_synth
	$(call RUN_TOP,flow/common/check_sdc.tcl) RUN_LOG_NAME_STEM=check_sdc_func SIGNOFF_MODE=func TEST_PINS_FREE=0
	$(call RUN_TOP,flow/common/check_sdc.tcl) RUN_LOG_NAME_STEM=check_sdc_shift SIGNOFF_MODE=shift TEST_PINS_FREE=0
	$(call RUN_TOP,flow/common/check_sdc.tcl) RUN_LOG_NAME_STEM=check_sdc_flow SIGNOFF_MODE=func TEST_PINS_FREE=1
	$(FLOW_TOP) do-floorplan

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_BUILD)/placed.def: $(TOP_STAMPS)/place
	$(FLOW_TOP) do-place
	$(call RUN_TOP,flow/common/check_sdc.tcl) RUN_LOG_NAME_STEM=check_sdc_shift_placed SIGNOFF_MODE=shift \
	  TEST_PINS_FREE=0 CHECK_DATABASE=3_place.odb
	$(FLOW_TOP) CORNERS=slow run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) \
	  RUN_LOG_NAME_STEM=report_place PLACED_DEF=$(abspath $@)
	$(FLOW_TOP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(abspath $@) PICTURE=$(abspath $(TOP_BUILD))/placed.png

# ----------------------------------------------------------------------
# Own floorplan check
# ----------------------------------------------------------------------

check-top-floorplan: $(TOP_BUILD)/placed.def
	$(PYTHON) scripts/check_top_floorplan.py --def $< --config $(TOP_CONFIG) \
	  --lef $(TOP_VIEWS)/genk_strip.lef

# ----------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------

.PHONY: cts-top grt-top route-top final-top views-top

FLOW_TOP_LATE = $(FLOW_TOP) CTS_LIMITS='$(PNR_CTS_LIMITS)'
REPORT_TOP    = $(FLOW_TOP_LATE) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) \
                RUN_LOG_NAME_STEM=report_$(1) REPORT_STAGE=$(2) REPORT_PARASITICS=$(3)

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_BUILD)/final.gds
views-top: $(TOP_BUILD)/views/genk_tds.lef

# Builder's tree of the top's registers, the spine to the partitions,
# then repair behind the tree, and hold repair in scan shift
$(TOP_STAMPS)/cts: $(TOP_BUILD)/placed.def $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(FLOW_TOP_LATE) do-cts
	$(FLOW_TOP_LATE) run RUN_SCRIPT=$(abspath flow/genk_tds/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_STAGE=4_cts
	$(call REPORT_TOP,cts,4_cts,placement)

# Global route, which must end without overflow, and repair on its wires
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(FLOW_TOP_LATE) do-5_1_grt
	$(call REPORT_TOP,grt,5_1_grt,global_routing)

# Detailed route and fillers, then the router's own check
$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(FLOW_TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_TOP_LATE) run RUN_SCRIPT=$(abspath flow/common/check_route.tcl) RUN_LOG_NAME_STEM=check_route

# Extraction, the final database, and its GDS with the partition's GDS
# merged, cells kept as instances
$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb $(STRIP_BUILD)/final.gds $(TOP_SCRIPTS)
	$(content_stamp)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/final
	$(FLOW_TOP_LATE) STRIP_GDS=$(abspath $(STRIP_BUILD))/final.gds do-finish do-gds
	$(call REPORT_TOP,final,6_final,spef)
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.sdc
	$(FLOW_TOP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=final_picture PICTURE_DEF=$(abspath $(TOP_BUILD))/final.def \
	  PICTURE=$(abspath $(TOP_BUILD))/final.png
	cp $(TOP_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Abstract and one timing view a corner, each in a session of its own,
# from constraints without the driving cells, as for the partition
TOP_HANDOFF       = $(TOP_BUILD)/views
TOP_VIEW_CORNERS  = slow fast typical

$(TOP_HANDOFF)/genk_tds.lef: $(TOP_BUILD)/final.gds
	rm -rf $(TOP_HANDOFF)
	for corner in $(TOP_VIEW_CORNERS); do \
	  results=$(TOP_HANDOFF)/$$corner/results/asap7/genk_tds/base; \
	  mkdir -p $$results; \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $$results/; \
	  grep -v '^[[:space:]]*set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(FLOW_TOP) WORK_HOME=$(abspath $(TOP_HANDOFF))/$$corner CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $$results/genk_tds_$$corner.lib $(TOP_HANDOFF)/; \
	done
	cp $(TOP_HANDOFF)/slow/results/asap7/genk_tds/base/genk_tds.lef $@

# ----------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------

# Clock arrival at every port register of the top and the partitions,
# and slack, from both levels' final netlists and parasitics
.PHONY: flat-top

STRIP_MEMORY_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

flat-top: $(TOP_BUILD)/final.gds $(STRIP_BUILD)/final.gds
	$(FLOW_TOP) run RUN_SCRIPT=$(abspath flow/genk_tds/report_flat.tcl) RUN_LOG_NAME_STEM=report_flat \
	  TOP_NETLIST=$(abspath $(TOP_BUILD))/final.v TOP_PARASITICS=$(abspath $(TOP_BUILD))/final.spef \
	  STRIP_NETLIST=$(abspath $(STRIP_BUILD))/final.v STRIP_PARASITICS=$(abspath $(STRIP_BUILD))/final.spef \
	  STRIP_MEMORY_LIBS='$(STRIP_MEMORY_LIBS)' FLAT_REPORT=$(abspath $(TOP_BUILD))/flat_clock.rpt

# ----------------------------------------------------------------------
# Trial of the emitter bus at the east edge
# ----------------------------------------------------------------------

# Times a copy of the routed base with the emit_cmd pins at the east
# edge, before the tree is frozen. The base database is left as it is.
.PHONY: trial-emit-east

trial-emit-east: $(TOP_BUILD)/final.gds
	$(FLOW_TOP) run RUN_SCRIPT=$(abspath flow/genk_tds/emit_east_trial.tcl) RUN_LOG_NAME_STEM=emit_east_trial \
	  TRIAL_REPORT=$(abspath $(TOP_BUILD))/emit_east_trial.rpt

# ----------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------

# The bumps' feed points for the top's drop analysis, a 43.2 um lattice
# with 16 um pads on the M9 straps. bumps-top rewrites the committed list
# from the routed top; check-bumps-top fails where the list and the layout
# differ.
.PHONY: bumps-top check-bumps-top

TOP_BUMPS     = signoff/genk_tds.bumps.toml
bump_sources  = $(PYTHON) scripts/bump_sources.py $(1) $(2) --layer M9 --pitch 43.2 --pad 16

bumps-top: $(TOP_BUILD)/final.gds
	$(call bump_sources,$(TOP_BUILD)/final.def,$(TOP_BUMPS))

check-bumps-top: $(TOP_BUILD)/final.gds
	$(call bump_sources,$(TOP_BUILD)/final.def,$(TOP_BUILD)/bumps.toml)
	diff -u $(TOP_BUMPS) $(TOP_BUILD)/bumps.toml
