# ----------------------------------------------------------------------
# handoff.mk                   Hand-off views of both revisions
# ----------------------------------------------------------------------

# The Liberty lists and sign-off folder come from the flow and sign-off
# includes, so this file is read after them
ifndef flat_liberty
$(error handoff.mk: include it after scripts/signoff.mk)
endif
ifndef STRIP_MEMORY_LIBS
$(error handoff.mk: include it after flow/genk_tds/top.mk)
endif

.PHONY: handoff handoff-sources

HANDOFF_BUILD        ?= build/handoff
HANDOFF_REVISIONS    ?= base eco meco 1ghz
HANDOFF_LEVELS        = genk_strip genk_tds
HANDOFF_MODES         = func shift
HANDOFF_CORNERS       = slow fast typical
HANDOFF_TOLERANCE_PS  = 2

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

# Routed build folder of each level, holding final.* and views/
HANDOFF_SOURCE.base.genk_strip = $(STRIP_BUILD)
HANDOFF_SOURCE.base.genk_tds   = $(TOP_BUILD)
HANDOFF_SOURCE.eco.genk_strip  = $(STRIP_ECO_BUILD)
HANDOFF_SOURCE.eco.genk_tds    = $(TOP_ECO_BUILD)
HANDOFF_SOURCE.meco.genk_strip = $(STRIP_MECO_BUILD)
HANDOFF_SOURCE.meco.genk_tds   = $(TOP_MECO_BUILD)
HANDOFF_SOURCE.1ghz.genk_strip = $(GRADE_STRIP_BUILD)
HANDOFF_SOURCE.1ghz.genk_tds   = $(GRADE_TOP_BUILD)

# Sign-off run of each level, whose netlist and parasitics are handed off
HANDOFF_RUN.base.genk_strip    = $(SIGNOFF_OUT)/genk_strip
HANDOFF_RUN.base.genk_tds      = $(SIGNOFF_OUT)/genk_tds
HANDOFF_RUN.eco.genk_strip     = $(SIGNOFF_OUT)/genk_strip_eco
HANDOFF_RUN.eco.genk_tds       = $(SIGNOFF_OUT)/genk_tds_eco
HANDOFF_RUN.meco.genk_strip    = $(SIGNOFF_OUT)/genk_strip_meco
HANDOFF_RUN.meco.genk_tds      = $(SIGNOFF_OUT)/genk_tds_meco
HANDOFF_RUN.1ghz.genk_strip    = $(SIGNOFF_OUT)/genk_strip_1ghz
HANDOFF_RUN.1ghz.genk_tds      = $(SIGNOFF_OUT)/genk_tds_1ghz

# Constraints of each level. The first file is read, and the revision's
# top constraints source the base's.
HANDOFF_SDC.base.genk_strip    = constraints/genk_strip.sdc
HANDOFF_SDC.base.genk_tds      = constraints/genk_tds.sdc
HANDOFF_SDC.eco.genk_strip     = constraints/genk_strip.sdc
HANDOFF_SDC.eco.genk_tds       = constraints/genk_tds_eco.sdc constraints/genk_tds.sdc
HANDOFF_SDC.meco.genk_strip    = constraints/genk_strip.sdc
HANDOFF_SDC.meco.genk_tds      = constraints/genk_tds_eco.sdc constraints/genk_tds.sdc
HANDOFF_SDC.1ghz.genk_strip    = $(GRADE_STRIP_SDC)
HANDOFF_SDC.1ghz.genk_tds      = $(GRADE_TOP_SDC)

# Sign-off extracts once a corner
HANDOFF_KIT_CORNER.slow        = SS
HANDOFF_KIT_CORNER.fast        = FF
HANDOFF_KIT_CORNER.typical     = TT

# ----------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------

# Kit cells of a view corner, with the sequential cells taken from the
# run-time copies below
handoff_cells = $(filter-out $(STRIP_MEMORY_LIBS), \
                  $(patsubst $(FLAT_BUILD)/liberty/%,$(HANDOFF_BUILD)/liberty/%, \
                    $(call flat_liberty,$(HANDOFF_KIT_CORNER.$(1)))))

# The top reads the partition by the timing views that its own sign-off
# read, which the partition's hand-off copies after checking them.
# $(1): revision, $(2): view corner
handoff_liberty.genk_strip = $(call handoff_cells,$(2)) $(STRIP_MEMORY_LIBS)
handoff_liberty.genk_tds   = $(call handoff_cells,$(2)) $(HANDOFF_BUILD)/$(1)/genk_strip/genk_strip_$(2).lib

# The kit's clock gates pass the falling clock edge only under a when
# condition on their enables, so OpenSTA leaves the registers behind a gate
# held open untimed. The copies drop that condition, as sign-off does.
$(HANDOFF_BUILD)/liberty/%.lib: $(KIT_LIBERTY)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# ----------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------

# Files of the build folders are no prerequisites, so the hand-off never
# rebuilds a layout after its sign-off. They are held by content to the
# files that the sign-off runs read, and a missing sign-off output stops
# the target, since no rule makes one.
# $(1): revision, $(2): level
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/, \
                   $(2).gds $(2).lef $(2).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) \
                   timing/summary.rpt)
HANDOFF_CHECKS += $(HANDOFF_BUILD)/$(1)/$(2)/sources.rpt

handoff_views.$(1).$(2) = $(HANDOFF_SOURCE.$(1).$(2))/views/$(2).lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE.$(1).$(2))/views/$(2)_$(corner).lib)
handoff_outputs.$(1).$(2) = $(HANDOFF_RUN.$(1).$(2))/report.json \
                            $(addprefix $(HANDOFF_RUN.$(1).$(2))/layout/final.,odb v) \
                            $(foreach corner,$(HANDOFF_CORNERS), \
                              $(HANDOFF_RUN.$(1).$(2))/parasitics/$(HANDOFF_KIT_CORNER.$(corner)).spef)

# Layout and views against the level's own run, and the partition's
# views against the top's run too
$(HANDOFF_BUILD)/$(1)/$(2)/sources.rpt: scripts/handoff_sources.py $$(handoff_outputs.$(1).$(2)) FORCE
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sources.py --report $$@ \
	  $(addprefix --run ,$(HANDOFF_RUN.$(1).$(2)) $(if $(filter genk_strip,$(2)),$(HANDOFF_RUN.$(1).genk_tds))) \
	  $(addprefix --signed ,$(HANDOFF_SOURCE.$(1).$(2))/final.def $(HANDOFF_SOURCE.$(1).$(2))/final.gds) \
	  $$(addprefix --file ,$$(handoff_views.$(1).$(2))) \
	  $$(addprefix --output ,$$(handoff_outputs.$(1).$(2)))

# Layout, with the partitions merged at the top
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).gds: $(HANDOFF_BUILD)/$(1)/$(2)/sources.rpt
	cp $(HANDOFF_SOURCE.$(1).$(2))/final.gds $$@

# Abstract and timing views, made beside the abstract in one run
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).lef: $(HANDOFF_BUILD)/$(1)/$(2)/sources.rpt
	cp $(HANDOFF_SOURCE.$(1).$(2))/views/$(2).lef $$@

$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_BUILD)/$(1)/$(2)/sources.rpt
	cp $(HANDOFF_SOURCE.$(1).$(2))/views/$(2)_$$*.lib $$@

# Netlist and parasitics of the sign-off run, whose names match
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).v: $(HANDOFF_RUN.$(1).$(2))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Timing summary of every session
$(HANDOFF_BUILD)/$(1)/$(2)/timing/summary.rpt: \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
      $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(mode)_$(corner)/summary.rpt))
	awk 'FNR > 1 || NR == 1' $$^ > $$@
endef

# $(1): revision, $(2): level, $(3): view corner
define handoff_spef
$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(3).spef: $(HANDOFF_RUN.$(1).$(2))/parasitics/$(HANDOFF_KIT_CORNER.$(3)).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef

FORCE:

# ----------------------------------------------------------------------
# Timing of one level, mode and corner
# ----------------------------------------------------------------------

# One session a mode and corner. The slow session of each mode also writes
# that mode's constraints, resolved against the layout.
# $(1): revision, $(2): level, $(3): mode, $(4): corner
define handoff_session
$(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/summary.rpt \
$(if $(filter slow,$(4)),$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(3).sdc &,): \
    scripts/handoff_timing.tcl $(HANDOFF_SDC.$(1).$(2)) $(HANDOFF_RUN.$(1).$(2))/layout/final.odb \
    $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(4).spef $(call handoff_liberty.$(2),$(1),$(4))
	rm -rf $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)
	mkdir -p $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_LIBERTY="$(strip $(call handoff_liberty.$(2),$(1),$(4)))" \
	HANDOFF_DATABASE=$(HANDOFF_RUN.$(1).$(2))/layout/final.odb \
	HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(4).spef \
	HANDOFF_SDC=$(firstword $(HANDOFF_SDC.$(1).$(2))) \
	HANDOFF_SDC_OUT=$(if $(filter slow,$(4)),$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(3).sdc) \
	HANDOFF_REPORTS=$(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/sta.log 2>&1 \
	  || (tail -5 $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/sta.log; false)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(revision),$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(revision),$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_session,$(revision),$(level),$(mode),$(corner)))))))

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Every session's worst slack against the figures of its sign-off run,
# compared on every call, since the revisions compared can change
HANDOFF_COMPARED = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
                     --level $(revision)/$(level) $(HANDOFF_BUILD)/$(revision)/$(level)/timing/summary.rpt \
                       $(HANDOFF_RUN.$(revision).$(level))))

$(HANDOFF_BUILD)/signoff_slack.rpt: scripts/handoff_compare.py $(filter %/timing/summary.rpt,$(HANDOFF_FILES)) \
    $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN.$(revision).$(level))/report.json)) \
    FORCE
	$(PYTHON) scripts/handoff_compare.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $@.new $(HANDOFF_COMPARED) \
	  || { rm -f $@.new; false; }
	mv $@.new $@

handoff-sources: $(HANDOFF_CHECKS)

handoff: $(HANDOFF_FILES) $(HANDOFF_BUILD)/signoff_slack.rpt
