# ----------------------------------------------------------------------
# eco.mk                       Revision on the routed base databases
# ----------------------------------------------------------------------

.PHONY: eco-strip eco-top views-strip-eco views-top-eco

STRIP_ECO_BUILD   ?= build/genk_strip_eco
TOP_ECO_BUILD     ?= build/genk_tds_eco
TOP_ECO_SDC        = constraints/genk_tds_eco.sdc
TOP_ECO_RESULTS    = $(TOP_ECO_BUILD)/results/asap7/genk_tds/base
TOP_ECO_STAMPS     = $(TOP_ECO_BUILD)/stamps
STRIP_ECO_STAMPS   = $(STRIP_ECO_BUILD)/stamps
ECO_SCRIPTS        = $(sort $(wildcard eco/genk_tds/*.tcl)) eco/eco.mk

eco-strip: $(STRIP_ECO_BUILD)/final.gds
eco-top: $(TOP_ECO_BUILD)/final.gds
views-strip-eco: $(STRIP_ECO_BUILD)/views/genk_strip.lef
views-top-eco: $(TOP_ECO_BUILD)/views/genk_tds.lef

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

# The partition's budgets of the base already hold the revision's, so its
# routed database passes into the revision unchanged. The stage times it
# against the revision's budgets, stops if a port path fails, and writes
# the revision's DEF from the base database. GDS, netlist, parasitics and
# views are the base's, since the layout is the same.
STRIP_ECO_FILES = final.gds final.v final.spef final.sdc

$(STRIP_ECO_STAMPS)/eco: $(STRIP_BUILD)/final.gds $(STRIP_VIEWS)/genk_strip.lef $(STRIP_SDC) \
                         eco/genk_strip/budgets.tcl eco/eco.mk
	$(content_stamp)

$(STRIP_ECO_BUILD)/final.gds: $(STRIP_ECO_STAMPS)/eco
	rm -rf $(STRIP_ECO_BUILD)/orfs $(STRIP_ECO_BUILD)/views
	mkdir -p $(STRIP_ECO_BUILD)/orfs/results/asap7/genk_strip/base
	cp $(STRIP_RESULTS)/6_final.odb $(STRIP_ECO_BUILD)/orfs/results/asap7/genk_strip/base/6_base.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(STRIP_SDC)) \
	  > $(STRIP_ECO_BUILD)/orfs/results/asap7/genk_strip/base/6_base.sdc
	$(FLOW_STRIP) WORK_HOME=$(abspath $(STRIP_ECO_BUILD))/orfs CORNERS='slow fast' \
	  run RUN_SCRIPT=$(abspath eco/genk_strip/budgets.tcl) RUN_LOG_NAME_STEM=6_eco_budgets \
	  BASE_SPEF=$(abspath $(STRIP_BUILD))/final.spef ECO_REPORT=$(abspath $(STRIP_ECO_BUILD))/budgets.rpt \
	  ECO_DEF=$(abspath $(STRIP_ECO_BUILD))/final.def
	for file in $(STRIP_ECO_FILES); do cp $(STRIP_BUILD)/$$file $(STRIP_ECO_BUILD)/$$file; done
	cp -r $(STRIP_BUILD)/views $(STRIP_ECO_BUILD)/views

$(STRIP_ECO_BUILD)/views/genk_strip.lef: $(STRIP_ECO_BUILD)/final.gds
	test -f $@

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

ECO_REPEATER_CELL  = BUFx6f_ASAP7_75t_L
ECO_SEGMENT_LENGTH = 145

FLOW_TOP_ECO = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
               WORK_HOME=$(abspath $(TOP_ECO_BUILD)) TOP_BUILD=$(abspath $(TOP_ECO_BUILD)) \
               TOP_SDC=$(abspath $(TOP_ECO_SDC)) STRIP_GDS=$(abspath $(STRIP_ECO_BUILD))/final.gds \
               CTS_LIMITS='$(PNR_CTS_LIMITS)'

# The top's flow reads the partition by the same views as the base's
# flow, since the partition is unchanged.
$(TOP_ECO_STAMPS)/eco: $(TOP_BUILD)/final.gds $(TOP_VIEWS)/genk_strip.lef $(TOP_ECO_SDC) $(TOP_SDC) \
                       $(STRIP_ECO_BUILD)/final.gds $(ECO_SCRIPTS) $(TOP_SCRIPTS) $(TOP_TOOL_FILES)
	$(content_stamp)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_STAMPS)/eco
	rm -rf $(TOP_ECO_BUILD)/results $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports $(TOP_ECO_BUILD)/objects \
	  $(TOP_ECO_BUILD)/abstract
	mkdir -p $(TOP_ECO_RESULTS)
	cp -r $(TOP_VIEWS) $(TOP_ECO_BUILD)/abstract
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_base.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(TOP_ECO_SDC)) > $(TOP_ECO_RESULTS)/6_base.sdc
	$(FLOW_TOP_ECO) run RUN_SCRIPT=$(abspath eco/genk_tds/emit_east.tcl) RUN_LOG_NAME_STEM=5_eco_emit_east \
	  BASE_SPEF=$(abspath $(TOP_BUILD))/final.spef ECO_REPORT=$(abspath $(TOP_ECO_BUILD))/emit_east.rpt \
	  ECO_REPEATER_CELL=$(ECO_REPEATER_CELL) ECO_SEGMENT_LENGTH=$(ECO_SEGMENT_LENGTH)
	$(FLOW_TOP_ECO) run RUN_SCRIPT=$(abspath flow/common/check_route.tcl) RUN_LOG_NAME_STEM=check_route

# Extraction, the final database, and its GDS with the partition merged.
# The two run in calls of their own, since under make -j the GDS merge
# could start before the final DEF is written.
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	$(FLOW_TOP_ECO) do-finish
	$(FLOW_TOP_ECO) do-gds
	$(FLOW_TOP_ECO) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=report_final REPORT_STAGE=6_final REPORT_PARASITICS=spef
	for file in def v spef sdc; do cp $(TOP_ECO_RESULTS)/6_final.$$file $(TOP_ECO_BUILD)/final.$$file; done
	$(FLOW_TOP_ECO) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=final_picture PICTURE_DEF=$(abspath $(TOP_ECO_BUILD))/final.def \
	  PICTURE=$(abspath $(TOP_ECO_BUILD))/final.png
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# Abstract and one timing view a corner, each in a session of its own
$(TOP_ECO_BUILD)/views/genk_tds.lef: $(TOP_ECO_BUILD)/final.gds
	rm -rf $(TOP_ECO_BUILD)/views
	for corner in $(TOP_VIEW_CORNERS); do \
	  results=$(TOP_ECO_BUILD)/views/$$corner/results/asap7/genk_tds/base; \
	  mkdir -p $$results; \
	  cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $$results/; \
	  grep -v '^[[:space:]]*set_driving_cell' $(TOP_ECO_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(FLOW_TOP_ECO) WORK_HOME=$(abspath $(TOP_ECO_BUILD))/views/$$corner CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  cp $$results/genk_tds_$$corner.lib $(TOP_ECO_BUILD)/views/; \
	done
	cp $(TOP_ECO_BUILD)/views/slow/results/asap7/genk_tds/base/genk_tds.lef $@
