# ----------------------------------------------------------------------
# grade.mk                     Flows of the 1 GHz speed grade
# ----------------------------------------------------------------------

# The grade is the function-B copy of the RTL, synthesized again for a
# core clock of 1.000 GHz, with the next stepping's interface. Its flows
# are the base's targets, run in a make of their own on the grade's
# folders, sources and constraints, with the values of settings.mk on
# that make's command line. Make passes them down to the flow, where they
# take the place of the base's values, so the base's files stay as
# released.

.PHONY: grade grade-strip grade-top

GRADE_STRIP_BUILD ?= build/genk_strip_1ghz
GRADE_TOP_BUILD   ?= build/genk_tds_1ghz
GRADE_STRIP_SDC    = constraints/genk_strip_1ghz.sdc
GRADE_TOP_SDC      = constraints/genk_tds_1ghz.sdc

# The flows' settings of the grade. A stage of the grade reruns when they
# or a hook of the grade change.
include flow/grade_1ghz/settings.mk
GRADE_SETTINGS     = flow/grade_1ghz/settings.mk flow/grade_1ghz/pins.tcl

# ----------------------------------------------------------------------
# Makes of the grade
# ----------------------------------------------------------------------

# Sources and folders of each level; the top's make builds the partition's
# views from the grade's partition
GRADE_STRIP_VARS   = STRIP_BUILD=$(GRADE_STRIP_BUILD) STRIP_RTL="$(FUNCTION_B_STRIP_RTL)" \
                     STRIP_SDC=$(GRADE_STRIP_SDC) STRIP_SCRIPTS="$(STRIP_SCRIPTS) $(GRADE_SETTINGS)"
GRADE_TOP_VARS     = $(GRADE_STRIP_VARS) TOP_BUILD=$(GRADE_TOP_BUILD) TOP_RTL="$(FUNCTION_B_TOP_RTL)" \
                     TOP_SDC=$(GRADE_TOP_SDC) TOP_SCRIPTS="$(TOP_SCRIPTS) $(GRADE_SETTINGS)"

# Any goal of the base on the grade, as $(GRADE_STRIP_MAKE) GOAL
GRADE_STRIP_MAKE   = $(MAKE) --no-print-directory $(GRADE_STRIP_VARS) $(GRADE_STRIP_FLOW)
GRADE_TOP_MAKE     = $(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(GRADE_TOP_FLOW)

grade: grade-strip grade-top

# ----------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------

# The function-B copy's, with every bench run at the grade's period
GRADE_DESIGNS = $(FUNCTION_B_BUILD)/designs/genk_strip_1ghz.json $(FUNCTION_B_BUILD)/designs/genk_tds_1ghz.json

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

$(FUNCTION_B_BUILD)/designs/%_1ghz.json: $(FUNCTION_B_BUILD)/designs/%.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $< $@ --period-ns 1.0 --sdc constraints/$*_1ghz.sdc

# make grade-strip-STAGE runs STAGE-strip on the grade, and
# make grade-top-STAGE runs STAGE-top, for place, cts, grt, route, final
# and views
grade-strip: grade-strip-final grade-strip-views
grade-top: grade-top-final grade-top-views

grade-strip-%: $(FUNCTION_B_DESIGNS)
	$(GRADE_STRIP_MAKE) $*-strip

grade-top-%: $(FUNCTION_B_DESIGNS) grade-strip-views
	$(GRADE_TOP_MAKE) $*-top

# ----------------------------------------------------------------------
# The 900 MHz line
# ----------------------------------------------------------------------

# Release 1.4's six 900 MHz configurations rebuilt to release 1.3's
# layouts. runs/release-1.3.sha256 holds the checksums of their final DEFs
# and netlists, written by make line-900mhz-sums from the release run of
# c3c25ef (run 021). The check applies to commit 2f4fd1c and is not part
# of make signoff, since the register port's reset change moved the tops.
.PHONY: check-line-900mhz line-900mhz-sums

LINE_900MHZ_SUMS   = runs/release-1.3.sha256
LINE_900MHZ_LEVELS = genk_strip genk_tds genk_strip_eco genk_tds_eco genk_strip_meco genk_tds_meco
LINE_900MHZ_FILES  = $(foreach level,$(LINE_900MHZ_LEVELS),build/$(level)/final.def build/$(level)/final.v)

check-line-900mhz:
	sha256sum --strict -c $(LINE_900MHZ_SUMS)

line-900mhz-sums:
	sha256sum $(LINE_900MHZ_FILES) > $(LINE_900MHZ_SUMS)

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

# Worst setup path of each class at placement and after global routing,
# for the run record: make grade-path-classes
.PHONY: grade-path-classes

CLASSES_STRIP = grant_loop -within cells {u_allocator.*} \
                allocator_inputs -to pins {u_allocator.*/D} \
                update_mean -to pins {u_estimate.update_mean*/D} \
                mapper_threshold -to pins {u_mapper.threshold*/D} \
                control_counters -to pins {u_ctl.g_counter*/D} \
                load_report -to pins {u_load_report.*/D} \
                memory_read -from macro {*u_macro} \
                memory_write -to macro {*u_macro} \
                pixel_inputs -from ports {pix_*} \
                converter_outputs -to ports {cnv_*}
CLASSES_TOP   = zone_ranking -to pins {u_zone_sched.zone_load*/D} \
                zone_pick -to pins {u_zone_sched.zone_pick*/D} \
                partition_pick -to pins {u_zone_sched.part_*/D} \
                sorter -to pins {u_zone_sched.u_sorter.*/D} \
                register_block -to pins {u_reg_block.*/D} \
                pixel_inputs -from ports {pix_*} \
                converter_outputs -to ports {cnv_*} \
                emitter_outputs -to ports {emit_*}

grade-path-classes: $(FUNCTION_B_DESIGNS)
	for stage in 3_place 5_1_grt; do \
	  $(GRADE_STRIP_MAKE) path-classes-strip CLASS_STAGE=$$stage || exit 1; \
	  $(GRADE_TOP_MAKE) path-classes-top CLASS_STAGE=$$stage || exit 1; \
	done

.PHONY: path-classes-strip path-classes-top
path-classes-strip:
	$(FLOW_STRIP) CORNERS=slow run RUN_SCRIPT=$(abspath scripts/path_classes.tcl) RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
	  CLASS_STAGE=$(CLASS_STAGE) CLASS_LIST='$(CLASSES_STRIP)' CLASS_REPORT=$(abspath $(STRIP_BUILD))/classes_$(CLASS_STAGE).rpt
	cat $(STRIP_BUILD)/classes_$(CLASS_STAGE).rpt

path-classes-top:
	$(FLOW_TOP) CORNERS=slow run RUN_SCRIPT=$(abspath scripts/path_classes.tcl) RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
	  CLASS_STAGE=$(CLASS_STAGE) CLASS_LIST='$(CLASSES_TOP)' CLASS_REPORT=$(abspath $(TOP_BUILD))/classes_$(CLASS_STAGE).rpt
	cat $(TOP_BUILD)/classes_$(CLASS_STAGE).rpt

# ----------------------------------------------------------------------
# Own checks that read the grade's flow settings
# ----------------------------------------------------------------------

.PHONY: grade-classify-strip grade-classify-top
GRADE_CLASSIFY_BUILD = build/classify_1ghz

grade-classify-strip:
	$(GRADE_STRIP_MAKE) -j1 classify-strip CLASSIFY_BUILD=$(GRADE_CLASSIFY_BUILD)

grade-classify-top:
	$(GRADE_TOP_MAKE) -j1 classify-top CLASSIFY_BUILD=$(GRADE_CLASSIFY_BUILD)
