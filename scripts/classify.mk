# ----------------------------------------------------------------------
# classify.mk                  Cells added after synthesis, by class
# ----------------------------------------------------------------------

.PHONY: classify-strip classify-top classify-strip-eco classify-top-eco classify-plant-strip

CLASSIFY_BUILD    ?= build/classify
CLASSIFY_THREADS  ?= 4

# Repeaters are binned by the length of their net from 100 um on. A
# shorter net's buffers count as setup repair. A net with more loads than
# the constraints' set_max_fanout got its buffers for fanout.
CLASSIFY_LENGTH_BINS ?= 100 200 400
CLASSIFY_MAX_FANOUT  ?= 32

# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

# Each target names its level's layout, synthesized netlist, parasitics
# and constraints. Any of them can be given on the command line, for
# another build of the level. CLASSIFY_ODB may also be a DEF, since the
# partition's revision keeps the base's database and has its own DEF.
classify-strip:     CLASSIFY_LEVEL     = genk_strip
classify-strip:     CLASSIFY_FLOW      = $(FLOW_STRIP_LATE)
classify-strip:     CLASSIFY_ODB       = $(STRIP_RESULTS)/6_final.odb
classify-strip:     CLASSIFY_NETLIST   = $(STRIP_BUILD)/genk_strip.v
classify-strip:     CLASSIFY_SPEF      = $(STRIP_BUILD)/final.spef
classify-strip:     CLASSIFY_SDC       = $(STRIP_BUILD)/final.sdc
classify-strip:     CLASSIFY_SHIFT_SDC =

classify-strip-eco: CLASSIFY_LEVEL     = genk_strip_eco
classify-strip-eco: CLASSIFY_FLOW      = $(FLOW_STRIP_LATE)
classify-strip-eco: CLASSIFY_ODB       = $(STRIP_ECO_BUILD)/final.def
classify-strip-eco: CLASSIFY_NETLIST   = $(STRIP_BUILD)/genk_strip.v
classify-strip-eco: CLASSIFY_SPEF      = $(STRIP_ECO_BUILD)/final.spef
classify-strip-eco: CLASSIFY_SDC       = $(STRIP_ECO_BUILD)/final.sdc
classify-strip-eco: CLASSIFY_SHIFT_SDC =

# The top's hold was also repaired in scan shift, so its constraints are
# read a second time in that mode
classify-top:       CLASSIFY_LEVEL     = genk_tds
classify-top:       CLASSIFY_FLOW      = $(FLOW_TOP) CORNERS='slow fast'
classify-top:       CLASSIFY_ODB       = $(TOP_RESULTS)/6_final.odb
classify-top:       CLASSIFY_NETLIST   = $(TOP_SYNTH_NETLIST)
classify-top:       CLASSIFY_SPEF      = $(TOP_BUILD)/final.spef
classify-top:       CLASSIFY_SDC       = $(TOP_BUILD)/final.sdc
classify-top:       CLASSIFY_SHIFT_SDC = $(TOP_SDC)

classify-top-eco:   CLASSIFY_LEVEL     = genk_tds_eco
classify-top-eco:   CLASSIFY_FLOW      = $(FLOW_TOP_ECO) CORNERS='slow fast'
classify-top-eco:   CLASSIFY_ODB       = $(TOP_ECO_RESULTS)/6_final.odb
classify-top-eco:   CLASSIFY_NETLIST   = $(TOP_SYNTH_NETLIST)
classify-top-eco:   CLASSIFY_SPEF      = $(TOP_ECO_BUILD)/final.spef
classify-top-eco:   CLASSIFY_SDC       = $(TOP_ECO_BUILD)/final.sdc
classify-top-eco:   CLASSIFY_SHIFT_SDC = $(TOP_ECO_SDC)

# ----------------------------------------------------------------------
# Classification, hold estimates and table
# ----------------------------------------------------------------------

# The targets have no prerequisites, so that they never start the flow.
# The scripts stop on a missing input. Logs and the flow's own folders go
# to the output folder, which leaves the build folders as they are.
CLASSIFY_OUT = $(CLASSIFY_BUILD)/$(CLASSIFY_LEVEL)

classify_session = $(CLASSIFY_FLOW) NUM_CORES=$(CLASSIFY_THREADS) \
  run RUN_SCRIPT=$(abspath scripts/$(1)) RUN_LOG_NAME_STEM=$(2) \
  LOG_DIR=$(abspath $(CLASSIFY_OUT))/logs RESULTS_DIR=$(abspath $(CLASSIFY_OUT))/flow \
  REPORTS_DIR=$(abspath $(CLASSIFY_OUT))/flow OBJECTS_DIR=$(abspath $(CLASSIFY_OUT))/flow \
  CLASSIFY_OUT=$(abspath $(CLASSIFY_OUT)) CLASSIFY_LAYOUT=$(abspath $(CLASSIFY_ODB)) \
  CLASSIFY_NETLIST=$(abspath $(CLASSIFY_NETLIST)) CLASSIFY_SPEF=$(abspath $(CLASSIFY_SPEF)) \
  CLASSIFY_SDC=$(abspath $(CLASSIFY_SDC)) CLASSIFY_SHIFT_SDC=$(if $(CLASSIFY_SHIFT_SDC),$(abspath $(CLASSIFY_SHIFT_SDC))) \
  CLASSIFY_HOLD_CORNER=fast CLASSIFY_LENGTH_BINS='$(CLASSIFY_LENGTH_BINS)' \
  CLASSIFY_MAX_FANOUT=$(CLASSIFY_MAX_FANOUT) $(3)

# Each hold class is removed in a session of its own, and one more
# session estimates the layout with every cell in place
classify-strip classify-top classify-strip-eco classify-top-eco:
	rm -rf $(CLASSIFY_OUT)
	mkdir -p $(CLASSIFY_OUT)
	$(call classify_session,classify_added_cells.tcl,classify) > $(CLASSIFY_OUT)/classify.out 2>&1 \
	  || { tail -20 $(CLASSIFY_OUT)/classify.out; echo "FAIL  unclassified: the classification stopped"; exit 1; }
	groups=$$(awk -F'\t' '$$1 == "cell" && $$5 == "hold" {print $$6}' $(CLASSIFY_OUT)/cells.tsv | sort -u); \
	for group in kept $$groups; do \
	  $(call classify_session,classify_hold_removal.tcl,estimate_$$group,CLASSIFY_GROUP=$$group) \
	    > $(CLASSIFY_OUT)/estimate_$$group.out 2>&1 || { tail -20 $(CLASSIFY_OUT)/estimate_$$group.out; \
	    echo "FAIL  unclassified: the estimate for $$group stopped"; exit 1; }; \
	done
	$(PYTHON) scripts/classify_report.py --dir $(CLASSIFY_OUT) --level $(CLASSIFY_LEVEL) \
	  --length-bins '$(CLASSIFY_LENGTH_BINS)' --max-fanout $(CLASSIFY_MAX_FANOUT)

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------

# Copies the partition's database with one delay cell made a flip-flop
# off the scan chains, which no class takes. classify-strip must fail on
# the copy with 'unclassified'.
CLASSIFY_PLANT_FROM ?= $(STRIP_RESULTS)/6_final.odb
CLASSIFY_PLANT_TO   ?= $(CLASSIFY_BUILD)/fault/genk_strip.odb

classify-plant-strip:
	mkdir -p $(dir $(CLASSIFY_PLANT_TO)) $(CLASSIFY_BUILD)/fault/logs
	$(FLOW_STRIP) NUM_CORES=$(CLASSIFY_THREADS) run RUN_SCRIPT=$(abspath tests/cases/classify/plant_flop.tcl) \
	  RUN_LOG_NAME_STEM=plant_flop LOG_DIR=$(abspath $(CLASSIFY_BUILD))/fault/logs \
	  RESULTS_DIR=$(abspath $(CLASSIFY_BUILD))/fault/flow REPORTS_DIR=$(abspath $(CLASSIFY_BUILD))/fault/flow \
	  OBJECTS_DIR=$(abspath $(CLASSIFY_BUILD))/fault/flow \
	  PLANT_FROM=$(abspath $(CLASSIFY_PLANT_FROM)) PLANT_TO=$(abspath $(CLASSIFY_PLANT_TO))
