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
STRIP_SCRIPTS  = $(STRIP_CONFIG) $(sort $(wildcard flow/genk_strip/*.tcl flow/common/*.tcl))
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
$(STRIP_STAMPS)/place: $(STRIP_RESULTS)/2_floorplan.odb $(STRIP_SCRIPTS)
	$(content_stamp)

$(STRIP_BUILD)/placed.def: $(STRIP_STAMPS)/place
	$(FLOW_STRIP) do-place
	$(call RUN_STRIP,flow/common/report_place.tcl)
	$(FLOW_STRIP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture

# Own check of the placed partition against its floorplan and scan targets
check-strip-floorplan: $(STRIP_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config $(STRIP_CONFIG) $(addprefix --lef ,$(STRIP_LEFS))
