# ----------------------------------------------------------------------
# meco.mk                      Metal-only revision of both levels
# ----------------------------------------------------------------------

.PHONY: meco-strip meco-top views-strip-meco views-top-meco meco-patches

MECO_STRIP_PATCH  ?= eco/genk_strip/function_b.eco
MECO_TOP_PATCH    ?= eco/genk_tds/function_b.eco
STRIP_MECO_BUILD  ?= build/genk_strip_meco
TOP_MECO_BUILD    ?= build/genk_tds_meco

# Patch nets are routed on M2 to M4 and reach the pins on M1
MECO_BOTTOM_LAYER  = M2
MECO_TOP_LAYER     = M4
MECO_LAYERS        = M1 M2 M3 M4
MECO_VIAS          = VIA12 VIA23 VIA34

MECO_ROUTE_SCRIPTS = $(addprefix eco/common/,meco_patch.tcl metal_only.tcl metal_only_route.tcl \
                       metal_only_load.tcl def_nets.tcl splice_routes.tcl compare_wiring.tcl) eco/meco.mk \
                     tests/meco/splice_test.sh
MECO_REPORT_SCRIPTS = eco/common/spare_paths.tcl flow/common/report_stage.tcl

# The patch must give function B's next state at every register of the
# routed revision before any wire is drawn
FUNCTION_B_STRIP ?= build/function_b/genk_strip.v
FUNCTION_B_TOP   ?= build/function_b/genk_tds.v
meco_patch_check  = $(PYTHON) scripts/meco_patch.py --level $(1) --routed $(2) --synth $(3) --check $(4) \
                      > $(5)/patch_check.rpt 2>&1 || (cat $(5)/patch_check.rpt; false)

meco-strip: $(STRIP_MECO_BUILD)/final.gds
meco-top: $(TOP_MECO_BUILD)/final.gds
views-strip-meco: $(STRIP_MECO_BUILD)/views/genk_strip.lef
views-top-meco: $(TOP_MECO_BUILD)/views/genk_tds.lef

# The stamps hold the patch without comments and blank lines, so that a
# change to the comments reruns no stage
define meco_patch_copy
	@mkdir -p $(@D)
	@sed -e 's/#.*//' -e 's/[[:space:]][[:space:]]*/ /g' -e 's/^ //' -e 's/ $$//' -e '/^$$/d' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

meco-patches:

$(STRIP_MECO_BUILD)/patch.eco: meco-patches
	$(call meco_patch_copy,$(MECO_STRIP_PATCH))

$(TOP_MECO_BUILD)/patch.eco: meco-patches
	$(call meco_patch_copy,$(MECO_TOP_PATCH))

# Patch, routing of its nets alone, splice and the splice's check, then
# the spliced layout as the routed database and the router's check of
# the whole layout. The layout takes the start's written constraints as
# they are, since no cell and no clock wire changes: the views are then
# written from the same budgets and reference pins as the start's, and
# without set_driving_cell, which a constraints file that sources the
# level's SDC would hide from the views' filter. $(1) is the flow command, $(2) the level's build, $(3)
# its results folder, $(4) the start's DEF and $(5) the patch, which is
# read as written, so that messages give its own line numbers.
define meco_route
	bash tests/meco/splice_test.sh > $(2)/splice_cases.rpt 2>&1 || (cat $(2)/splice_cases.rpt; false)
	$(1) run RUN_SCRIPT=$(abspath eco/common/metal_only.tcl) RUN_LOG_NAME_STEM=7_1_meco_patch \
	  $(call meco_files,$(2),$(5)) BASE_SPEF=$(abspath $(basename $(4))).spef
	$(1) run RUN_SCRIPT=$(abspath eco/common/metal_only_route.tcl) RUN_LOG_NAME_STEM=7_2_meco_route \
	  $(call meco_files,$(2),$(5)) MECO_BOTTOM_LAYER=$(MECO_BOTTOM_LAYER) MECO_TOP_LAYER=$(MECO_TOP_LAYER)
	tclsh eco/common/splice_routes.tcl $(2)/meco/patched.def $(2)/meco/routed.def $(2)/meco/nets.txt \
	  $(2)/meco/branches.txt $(2)/meco/trims.txt '$(MECO_LAYERS)' $(2)/meco/spliced.def >> $(2)/meco/patch.rpt
	tclsh eco/common/compare_wiring.tcl $(4) $(2)/meco/spliced.def $(2)/meco/nets.txt \
	  '$(MECO_LAYERS)' '$(MECO_VIAS)' > $(2)/splice_check.rpt || (cat $(2)/splice_check.rpt; false)
	cat $(2)/meco/patch.rpt $(2)/splice_check.rpt
	$(1) run RUN_SCRIPT=$(abspath eco/common/metal_only_load.tcl) RUN_LOG_NAME_STEM=7_3_meco_load \
	  $(call meco_files,$(2),$(5))
	cp $(basename $(4)).sdc $(3)/5_route.sdc
	$(1) run RUN_SCRIPT=$(abspath flow/common/check_route.tcl) RUN_LOG_NAME_STEM=check_route
endef

meco_files = MECO_PATCH=$(abspath $(2)) MECO_REPORT=$(abspath $(1))/meco/patch.rpt \
             MECO_NETS=$(abspath $(1))/meco/nets.txt MECO_DEF=$(abspath $(1))/meco/patched.def \
             MECO_BRANCHES=$(abspath $(1))/meco/branches.txt MECO_TRIMS=$(abspath $(1))/meco/trims.txt \
             MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
             MECO_DONT_TOUCH=$(abspath $(1))/meco/dont_touch.txt \
             MECO_START_SLACK=$(abspath $(1))/meco/start_slack.rpt \
             MECO_DRC=$(abspath $(1))/meco/route_drc.rpt MECO_ROUTED_DEF=$(abspath $(1))/meco/routed.def \
             MECO_SPLICED_DEF=$(abspath $(1))/meco/spliced.def

# Extraction, the final database, GDS, reports and the final wiring
# against the start once more. The fill of the start stays, since no cell
# changes.
define meco_finish
	$(1) do-finish
	$(1) do-gds
	$(1) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final REPORT_PARASITICS=spef
	for file in def v spef sdc; do cp $(3)/6_final.$$file $(2)/final.$$file; done
	tclsh eco/common/compare_wiring.tcl $(4) $(2)/final.def $(2)/meco/nets.txt \
	  '$(MECO_LAYERS)' '$(MECO_VIAS)' > $(2)/wiring_check.rpt || (cat $(2)/wiring_check.rpt; false)
	tail -7 $(2)/wiring_check.rpt
	$(1) run RUN_SCRIPT=$(abspath eco/common/spare_paths.tcl) RUN_LOG_NAME_STEM=spare_paths \
	  $(call meco_files,$(2),$(5)) MECO_TIMING_REPORT=$(abspath $(2))/spare_paths.rpt
endef

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

STRIP_ECO_RESULTS   = $(STRIP_ECO_BUILD)/orfs/results/asap7/genk_strip/base
STRIP_MECO_RESULTS  = $(STRIP_MECO_BUILD)/orfs/results/asap7/genk_strip/base
STRIP_MECO_STAMPS   = $(STRIP_MECO_BUILD)/stamps
STRIP_MECO_VIEWS    = $(STRIP_MECO_BUILD)/views
FLOW_STRIP_MECO     = $(FLOW_STRIP_LATE) WORK_HOME=$(abspath $(STRIP_MECO_BUILD))/orfs

$(STRIP_MECO_STAMPS)/route: $(STRIP_ECO_BUILD)/final.gds $(STRIP_ECO_BUILD)/final.sdc $(STRIP_MECO_BUILD)/patch.eco $(STRIP_SDC) \
                            $(MECO_ROUTE_SCRIPTS) $(FUNCTION_B_STRIP) scripts/meco_patch.py
	$(content_stamp)

$(STRIP_MECO_RESULTS)/5_route.odb: $(STRIP_MECO_STAMPS)/route
	rm -rf $(STRIP_MECO_BUILD)/meco $(STRIP_MECO_RESULTS)/5_route.* $(STRIP_MECO_RESULTS)/6_base.*
	mkdir -p $(STRIP_MECO_RESULTS) $(STRIP_MECO_BUILD)/meco
	$(call meco_patch_check,strip,$(STRIP_ECO_BUILD)/final.v,$(FUNCTION_B_STRIP),$(MECO_STRIP_PATCH),$(STRIP_MECO_BUILD))
	cp $(STRIP_ECO_RESULTS)/6_base.odb $(STRIP_MECO_RESULTS)/6_base.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(STRIP_SDC)) > $(STRIP_MECO_RESULTS)/6_base.sdc
	$(call meco_route,$(FLOW_STRIP_MECO),$(STRIP_MECO_BUILD),$(STRIP_MECO_RESULTS),$(STRIP_ECO_BUILD)/final.def,$(MECO_STRIP_PATCH))

# The routed database is stamped by content, so that a patch that routes
# the same leaves the final stages as they are
$(STRIP_MECO_RESULTS)/5_route.sdc: $(STRIP_MECO_RESULTS)/5_route.odb ;
$(STRIP_MECO_STAMPS)/finish: $(STRIP_MECO_RESULTS)/5_route.odb $(STRIP_MECO_RESULTS)/5_route.sdc $(MECO_REPORT_SCRIPTS)
	$(content_stamp)

$(STRIP_MECO_BUILD)/final.gds: $(STRIP_MECO_STAMPS)/finish
	$(call meco_finish,$(FLOW_STRIP_MECO),$(STRIP_MECO_BUILD),$(STRIP_MECO_RESULTS),$(STRIP_ECO_BUILD)/final.def,$(MECO_STRIP_PATCH))
	$(FLOW_STRIP) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  WORK_HOME=$(abspath $(STRIP_MECO_BUILD))/orfs RUN_LOG_NAME_STEM=final_picture \
	  PICTURE_DEF=$(abspath $(STRIP_MECO_BUILD))/final.def PICTURE=$(abspath $(STRIP_MECO_BUILD))/final.png
	cp $(STRIP_MECO_RESULTS)/6_final.gds $@

# Each PIN statement of a LEF on one line, sorted, since the writer
# orders them freely
lef_pins = awk '/^  PIN /{pin = 1; text = ""} pin {text = text $$0 "|"} /^  END /{if (pin) print text; pin = 0}' $(1) | sort

# Abstract and one timing view a corner, each in a session of its own,
# as for the base. The pins must come out as the start's, since the top
# reads these views in place of the start's.
$(STRIP_MECO_VIEWS)/genk_strip.lef: $(STRIP_MECO_BUILD)/final.gds scripts/segment_supply_pins.py
	rm -rf $(STRIP_MECO_VIEWS)
	for corner in $(STRIP_VIEW_CORNERS); do \
	  results=$(STRIP_MECO_VIEWS)/$$corner/results/asap7/genk_strip/base; \
	  mkdir -p $$results; \
	  cp $(STRIP_MECO_RESULTS)/6_final.odb $(STRIP_MECO_RESULTS)/6_final.spef $$results/; \
	  grep -v '^[[:space:]]*set_driving_cell' $(STRIP_MECO_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(FLOW_STRIP) WORK_HOME=$(abspath $(STRIP_MECO_VIEWS))/$$corner CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $$results/genk_strip_$$corner.lib $(STRIP_MECO_VIEWS)/; \
	done
	$(call segment_supply_pins,$(STRIP_MECO_VIEWS)/slow/results/asap7/genk_strip/base/genk_strip.lef,$@.new)
	$(call lef_pins,$(STRIP_ECO_BUILD)/views/genk_strip.lef) > $(STRIP_MECO_VIEWS)/start_pins.txt
	$(call lef_pins,$@.new) > $(STRIP_MECO_VIEWS)/pins.txt
	cmp $(STRIP_MECO_VIEWS)/start_pins.txt $(STRIP_MECO_VIEWS)/pins.txt \
	  || (echo "views-strip-meco: the partition's pins differ from the start's"; false)
	mv $@.new $@

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

TOP_MECO_RESULTS = $(TOP_MECO_BUILD)/results/asap7/genk_tds/base
TOP_MECO_STAMPS  = $(TOP_MECO_BUILD)/stamps
FLOW_TOP_MECO    = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
                   WORK_HOME=$(abspath $(TOP_MECO_BUILD)) TOP_BUILD=$(abspath $(TOP_MECO_BUILD)) \
                   TOP_SDC=$(abspath $(TOP_ECO_SDC)) STRIP_GDS=$(abspath $(STRIP_MECO_BUILD))/final.gds \
                   CTS_LIMITS='$(PNR_CTS_LIMITS)'

# The top reads the partition by the views and GDS of its metal-only
# revision
$(TOP_MECO_STAMPS)/route: $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/final.sdc $(TOP_MECO_BUILD)/patch.eco $(TOP_ECO_SDC) $(TOP_SDC) \
                          $(STRIP_MECO_VIEWS)/genk_strip.lef $(STRIP_MECO_BUILD)/final.gds \
                          $(MECO_ROUTE_SCRIPTS) $(TOP_TOOL_FILES) $(FUNCTION_B_TOP) scripts/meco_patch.py
	$(content_stamp)

$(TOP_MECO_RESULTS)/5_route.odb: $(TOP_MECO_STAMPS)/route
	rm -rf $(TOP_MECO_BUILD)/meco $(TOP_MECO_BUILD)/abstract $(TOP_MECO_RESULTS)/5_route.* \
	  $(TOP_MECO_RESULTS)/6_base.*
	mkdir -p $(TOP_MECO_RESULTS) $(TOP_MECO_BUILD)/abstract $(TOP_MECO_BUILD)/meco
	$(call meco_patch_check,top,$(TOP_ECO_BUILD)/final.v,$(FUNCTION_B_TOP),$(MECO_TOP_PATCH),$(TOP_MECO_BUILD))
	cp $(STRIP_MECO_VIEWS)/genk_strip.lef $(STRIP_MECO_VIEWS)/genk_strip_*.lib $(TOP_MECO_BUILD)/abstract/
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_MECO_RESULTS)/6_base.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(TOP_ECO_SDC)) > $(TOP_MECO_RESULTS)/6_base.sdc
	$(call meco_route,$(FLOW_TOP_MECO),$(TOP_MECO_BUILD),$(TOP_MECO_RESULTS),$(TOP_ECO_BUILD)/final.def,$(MECO_TOP_PATCH))

$(TOP_MECO_RESULTS)/5_route.sdc: $(TOP_MECO_RESULTS)/5_route.odb ;
$(TOP_MECO_STAMPS)/finish: $(TOP_MECO_RESULTS)/5_route.odb $(TOP_MECO_RESULTS)/5_route.sdc $(MECO_REPORT_SCRIPTS)
	$(content_stamp)

# The GDS merge runs in a call of its own, after the final DEF
$(TOP_MECO_BUILD)/final.gds: $(TOP_MECO_STAMPS)/finish
	$(call meco_finish,$(FLOW_TOP_MECO),$(TOP_MECO_BUILD),$(TOP_MECO_RESULTS),$(TOP_ECO_BUILD)/final.def,$(MECO_TOP_PATCH))
	$(FLOW_TOP_MECO) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=final_picture PICTURE_DEF=$(abspath $(TOP_MECO_BUILD))/final.def \
	  PICTURE=$(abspath $(TOP_MECO_BUILD))/final.png
	cp $(TOP_MECO_RESULTS)/6_final.gds $@

$(TOP_MECO_BUILD)/views/genk_tds.lef: $(TOP_MECO_BUILD)/final.gds
	rm -rf $(TOP_MECO_BUILD)/views
	for corner in $(TOP_VIEW_CORNERS); do \
	  results=$(TOP_MECO_BUILD)/views/$$corner/results/asap7/genk_tds/base; \
	  mkdir -p $$results; \
	  cp $(TOP_MECO_RESULTS)/6_final.odb $(TOP_MECO_RESULTS)/6_final.spef $$results/; \
	  grep -v '^[[:space:]]*set_driving_cell' $(TOP_MECO_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(FLOW_TOP_MECO) WORK_HOME=$(abspath $(TOP_MECO_BUILD))/views/$$corner CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $$results/genk_tds_$$corner.lib $(TOP_MECO_BUILD)/views/; \
	done
	cp $(TOP_MECO_BUILD)/views/slow/results/asap7/genk_tds/base/genk_tds.lef $@

# ----------------------------------------------------------------------
# Patch derivation
# ----------------------------------------------------------------------

# Writes the committed patches again from the routed budget revision and
# the synthesized function-B netlists, with the nearest spares
.PHONY: meco-derive
meco-derive: $(STRIP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/final.gds $(FUNCTION_B_STRIP) $(FUNCTION_B_TOP)
	$(PYTHON) scripts/meco_patch.py --level strip --routed $(STRIP_ECO_BUILD)/final.v --synth $(FUNCTION_B_STRIP) \
	  --def $(STRIP_ECO_BUILD)/final.def --write $(MECO_STRIP_PATCH)
	$(PYTHON) scripts/meco_patch.py --level top --routed $(TOP_ECO_BUILD)/final.v --synth $(FUNCTION_B_TOP) \
	  --def $(TOP_ECO_BUILD)/final.def --write $(MECO_TOP_PATCH)
