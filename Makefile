# ----------------------------------------------------------------------
# Makefile                     Build targets of Genk-TDS
# ----------------------------------------------------------------------

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth-strip floorplan-strip place-strip check-strip-floorplan

PYTHON ?= python3

# A stage reruns when the content of its inputs changes, not their dates:
# its stamp holds their hashes and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Partition genk_strip
# ----------------------------------------------------------------------

STRIP_BUILD   ?= build/genk_strip
STRIP_RTL     ?= rtl/common/genk_pkg.sv \
                 $(filter-out %/genk_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard rtl/strip/*.sv))
STRIP_SDC      = constraints/genk_strip.sdc
STRIP_CONFIG   = flow/genk_strip/config.mk
STRIP_SCRIPTS  = $(STRIP_CONFIG) $(sort $(wildcard flow/genk_strip/*.tcl flow/common/*.tcl)) \
                 flow/genk_tds/geometry.tcl flow/genk_tds/clock_latency.tcl
STRIP_RESULTS  = $(STRIP_BUILD)/orfs/results/asap7/genk_strip/base
STRIP_STAMPS   = $(STRIP_BUILD)/stamps

PLATFORM_LEF   = $(FLOW_HOME)/platforms/asap7/lef
STRIP_LEFS     = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_LEF)/fakeregfile_128x64.lef \
                 $(PLATFORM_LEF)/fakeram7_256x32.lef

FLOW_STRIP     = $(ORFS) DESIGN_CONFIG=$(abspath $(STRIP_CONFIG)) \
                 STRIP_BUILD=$(abspath $(STRIP_BUILD)) WORK_HOME=$(abspath $(STRIP_BUILD))/orfs
RUN_STRIP      = $(FLOW_STRIP) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))$(2)

synth-strip: $(STRIP_BUILD)/genk_strip.v
floorplan-strip: $(STRIP_RESULTS)/2_floorplan.odb
place-strip: $(STRIP_BUILD)/placed.def

# Synthesis at the slow corner, then the SLVT share
$(STRIP_STAMPS)/synth: $(STRIP_RTL) $(STRIP_SDC) tools/synth_strip.tcl
	$(content_stamp)

$(STRIP_BUILD)/genk_strip.v: $(STRIP_STAMPS)/synth
	printf '%s\n' $(abspath $(STRIP_RTL)) > $(STRIP_BUILD)/rtl.f
	$(SYNTH_STRIP) $(STRIP_BUILD)/rtl.f $(STRIP_SDC) $(STRIP_BUILD) > $(STRIP_BUILD)/synth.log 2>&1 \
	  || (tail -30 $(STRIP_BUILD)/synth.log; false)
	$(PYTHON) scripts/check_vt_share.py --max-pct 32 $@ | tee $(STRIP_BUILD)/vt_share.rpt

# Constraints checked on the netlist, outline derived, then the floorplan
$(STRIP_STAMPS)/floorplan: $(STRIP_BUILD)/genk_strip.v $(STRIP_SDC) $(STRIP_SCRIPTS) tools/tools.mk
	$(content_stamp)

$(STRIP_RESULTS)/2_floorplan.odb: $(STRIP_STAMPS)/floorplan
	rm -f $(STRIP_BUILD)/outline.mk
	mkdir -p $(STRIP_RESULTS)
	cp $(STRIP_BUILD)/genk_strip.v $(STRIP_RESULTS)/1_2_yosys.v
	cp $(STRIP_SDC) $(STRIP_RESULTS)/1_2_yosys.sdc
	$(FLOW_STRIP) do-1_synth
	$(call RUN_STRIP,flow/common/check_sdc.tcl,_func) SIGNOFF_MODE=func TEST_PINS_FREE=0
	$(call RUN_STRIP,flow/common/check_sdc.tcl,_shift) SIGNOFF_MODE=shift TEST_PINS_FREE=0
	$(call RUN_STRIP,flow/common/check_sdc.tcl,_flow) SIGNOFF_MODE=func TEST_PINS_FREE=1
	$(call RUN_STRIP,flow/genk_strip/outline.tcl)
	cat $(STRIP_BUILD)/outline.rpt
	$(FLOW_STRIP) do-floorplan

# Placement with the scan chains stitched, then reports, DEF and picture
$(STRIP_STAMPS)/place: $(STRIP_RESULTS)/2_floorplan.odb $(STRIP_SDC) $(STRIP_SCRIPTS)
	$(content_stamp)

$(STRIP_BUILD)/placed.def: $(STRIP_STAMPS)/place
	$(FLOW_STRIP) do-place
	$(call RUN_STRIP,flow/common/check_sdc.tcl,_shift_placed) SIGNOFF_MODE=shift TEST_PINS_FREE=0 \
	  CHECK_DATABASE=3_place.odb
	$(call RUN_STRIP,flow/common/report_place.tcl) PLACED_DEF=$(abspath $@)
	$(FLOW_STRIP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(abspath $@) PICTURE=$(abspath $(STRIP_BUILD))/placed.png

# Own check of the placed partition against its floorplan and scan targets
check-strip-floorplan: $(STRIP_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(STRIP_CONFIG) $(addprefix --lef ,$(STRIP_LEFS))

# Netlist of the placed partition, with scan and repair buffers
$(STRIP_BUILD)/placed.v: $(STRIP_BUILD)/placed.def
	$(call RUN_STRIP,flow/common/write_netlist.tcl) NETLIST_STAGE=3_place NETLIST_FILE=$(abspath $@)

# Equivalence with the RTL, chains held off. EQUIV_NETLIST names another
# netlist of the partition, such as a wrong one that must fail.
.PHONY: equiv-strip
EQUIV_NETLIST ?= $(STRIP_BUILD)/placed.v

equiv-strip: $(EQUIV_NETLIST) $(STRIP_BUILD)/genk_strip.v
	$(EQUIV_STRIP) $(EQUIV_NETLIST) $(STRIP_BUILD)/rtl.f $(STRIP_BUILD)/stages $(STRIP_BUILD)/equiv

# ----------------------------------------------------------------------
# Partition genk_strip, clock tree to GDS
# ----------------------------------------------------------------------

.PHONY: cts-strip grt-strip route-strip final-strip views-strip

# From the clock tree on, setup is repaired at the slow corner and hold at
# both
FLOW_STRIP_LATE = $(FLOW_STRIP) CORNERS='slow fast' CTS_LIMITS='$(PNR_CTS_LIMITS)'
REPORT_STRIP    = $(FLOW_STRIP_LATE) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) \
                  RUN_LOG_NAME_STEM=report_$(1) REPORT_STAGE=$(2) REPORT_PARASITICS=$(3)

cts-strip: $(STRIP_RESULTS)/4_cts.odb
grt-strip: $(STRIP_RESULTS)/5_1_grt.odb
route-strip: $(STRIP_RESULTS)/5_route.odb
final-strip: $(STRIP_BUILD)/final.gds
views-strip: $(STRIP_BUILD)/views/genk_strip.lef

# Clock tree, with timing repaired behind it
$(STRIP_STAMPS)/cts: $(STRIP_BUILD)/placed.def $(STRIP_SDC) $(STRIP_SCRIPTS) tools/tools.mk
	$(content_stamp)

$(STRIP_RESULTS)/4_cts.odb: $(STRIP_STAMPS)/cts
	$(FLOW_STRIP_LATE) do-cts
	$(call REPORT_STRIP,cts,4_cts,placement)

# Global route, which must end without overflow, and repair on its wires
$(STRIP_STAMPS)/grt: $(STRIP_RESULTS)/4_cts.odb $(STRIP_SCRIPTS)
	$(content_stamp)

$(STRIP_RESULTS)/5_1_grt.odb: $(STRIP_STAMPS)/grt
	$(FLOW_STRIP_LATE) do-5_1_grt
	$(call REPORT_STRIP,grt,5_1_grt,global_routing)

# Detailed route and fillers, then the router's own check
$(STRIP_STAMPS)/route: $(STRIP_RESULTS)/5_1_grt.odb $(STRIP_SCRIPTS)
	$(content_stamp)

$(STRIP_RESULTS)/5_route.odb: $(STRIP_STAMPS)/route
	$(FLOW_STRIP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_STRIP_LATE) run RUN_SCRIPT=$(abspath flow/common/check_route.tcl) RUN_LOG_NAME_STEM=check_route

# Extraction, the final database and its GDS, with the cells as instances
# and the platform's layer map
$(STRIP_BUILD)/final.gds: $(STRIP_RESULTS)/5_route.odb
	$(FLOW_STRIP_LATE) do-finish
	$(FLOW_STRIP_LATE) do-gds
	$(call REPORT_STRIP,final,6_final,spef)
	cp $(STRIP_RESULTS)/6_final.def $(STRIP_BUILD)/final.def
	cp $(STRIP_RESULTS)/6_final.v $(STRIP_BUILD)/final.v
	cp $(STRIP_RESULTS)/6_final.spef $(STRIP_BUILD)/final.spef
	cp $(STRIP_RESULTS)/6_final.sdc $(STRIP_BUILD)/final.sdc
	$(FLOW_STRIP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=final_picture \
	  PICTURE_DEF=$(abspath $(STRIP_BUILD))/final.def PICTURE=$(abspath $(STRIP_BUILD))/final.png
	cp $(STRIP_RESULTS)/6_final.gds $@

# Abstract and one timing view a corner, each corner in a session of its
# own, since a session with several gives every view the slow corner's
# clock-to-output. The views come from constraints without the driving
# cells, which would count the clock port's driver into every arc.
STRIP_VIEWS        = $(STRIP_BUILD)/views
STRIP_VIEW_CORNERS = slow fast typical

# The abstract gives each M5 supply stripe as segments of 5.4 um, the pitch
# of the top's M6 straps, since the top's drop analysis attaches the
# partition's current at the centre of each supply pin shape. The top lays
# one strap of each net inside every segment.
STRIP_SUPPLY_SEGMENT = 5.4
segment_supply_pins  = $(PYTHON) scripts/segment_supply_pins.py $(1) $(2) \
                         --layer M5 --pitch $(STRIP_SUPPLY_SEGMENT)

$(STRIP_VIEWS)/genk_strip.lef: $(STRIP_BUILD)/final.gds scripts/segment_supply_pins.py
	rm -rf $(STRIP_VIEWS)
	for corner in $(STRIP_VIEW_CORNERS); do \
	  results=$(STRIP_VIEWS)/$$corner/results/asap7/genk_strip/base; \
	  mkdir -p $$results; \
	  cp $(STRIP_RESULTS)/6_final.odb $(STRIP_RESULTS)/6_final.spef $$results/; \
	  grep -v '^[[:space:]]*set_driving_cell' $(STRIP_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(FLOW_STRIP) WORK_HOME=$(abspath $(STRIP_VIEWS))/$$corner CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $$results/genk_strip_$$corner.lib $(STRIP_VIEWS)/; \
	done
	$(call segment_supply_pins,$(STRIP_VIEWS)/slow/results/asap7/genk_strip/base/genk_strip.lef,$@)

# ----------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

-include flow/genk_tds/top.mk
include eco/eco.mk
include eco/function_b.mk
include flow/grade_1ghz/grade.mk
include eco/meco.mk
include tools/checks.mk

# ----------------------------------------------------------------------
# Pictures of both levels for the documents
# ----------------------------------------------------------------------

README_DEF   ?= $(firstword $(wildcard build/genk_tds/final.def) build/genk_tds/placed.def)
STRIP_PICTURE_DEF = $(firstword $(wildcard build/genk_strip/final.def) build/genk_strip/placed.def)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: picture
picture:
	PICTURE_DEF=$(README_DEF) PICTURE_LEFS=build/genk_tds/abstract/genk_strip.lef \
	  PICTURE=doc/images/genk_tds.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/readme_picture.tcl
	if [ -f $(TOP_ECO_BUILD)/final.def ]; then \
	  PICTURE_DEF=$(TOP_ECO_BUILD)/final.def PICTURE_LEFS=$(TOP_ECO_BUILD)/abstract/genk_strip.lef \
	  PICTURE=doc/images/genk_tds_eco.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/readme_picture.tcl; fi
	if [ -f $(GRADE_TOP_BUILD)/final.def ]; then \
	  PICTURE_DEF=$(GRADE_TOP_BUILD)/final.def PICTURE_LEFS=$(GRADE_TOP_BUILD)/abstract/genk_strip.lef \
	  PICTURE=doc/images/genk_tds_1ghz.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/readme_picture.tcl; fi
	PICTURE_DEF=$(STRIP_PICTURE_DEF) PICTURE=doc/images/genk_strip.png PICTURE_RESOLUTION=0.2 \
	  PICTURE_LEFS="$(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_256x32.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/readme_picture.tcl

include scripts/signoff.mk
include eco/checks.mk
include tools/equiv_revision.mk
include scripts/handoff.mk
include scripts/classify.mk
