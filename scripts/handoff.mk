# ----------------------------------------------------------------------
# handoff.mk                   Hand-off views of both revisions
# ----------------------------------------------------------------------

# The Liberty lists come from the flow and sign-off includes, so this file
# is read after them
ifndef flat_liberty
$(error handoff.mk: include it after scripts/signoff.mk)
endif
ifndef STRIP_MEMORY_LIBS
$(error handoff.mk: include it after flow/genk_tds/top.mk)
endif

.PHONY: handoff

HANDOFF_BUILD     ?= build/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_LEVELS     = genk_strip genk_tds
HANDOFF_MODES      = func shift
HANDOFF_CORNERS    = slow fast typical

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

# Routed build folder of each level, holding final.* and views/
HANDOFF_SOURCE.base.genk_strip = $(STRIP_BUILD)
HANDOFF_SOURCE.base.genk_tds   = $(TOP_BUILD)
HANDOFF_SOURCE.eco.genk_strip  = build/genk_strip_eco
HANDOFF_SOURCE.eco.genk_tds    = build/genk_tds_eco

# Constraints of each level. The first file is read, and the revision's
# top constraints source the base's.
HANDOFF_SDC.base.genk_strip    = constraints/genk_strip.sdc
HANDOFF_SDC.base.genk_tds      = constraints/genk_tds.sdc
HANDOFF_SDC.eco.genk_strip     = constraints/genk_strip.sdc
HANDOFF_SDC.eco.genk_tds       = constraints/genk_tds_eco.sdc constraints/genk_tds.sdc

# Partition timing views that the top was built against. The revision's
# top copies them into its own folder as its database is made.
HANDOFF_ABSTRACT.base          = $(TOP_VIEWS)
HANDOFF_ABSTRACT.eco           = build/genk_tds_eco/abstract

$(addprefix $(HANDOFF_ABSTRACT.eco)/genk_strip_,slow.lib fast.lib): $(HANDOFF_SOURCE.eco.genk_tds)/final.gds

# ----------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------

HANDOFF_KIT_CORNER.slow = SS
HANDOFF_KIT_CORNER.fast = FF

# Kit cells of a view corner, with the sequential cells taken from the
# run-time copies below
handoff_cells = $(filter-out $(STRIP_MEMORY_LIBS), \
                  $(patsubst $(FLAT_BUILD)/liberty/%,$(HANDOFF_BUILD)/liberty/%, \
                    $(call flat_liberty,$(HANDOFF_KIT_CORNER.$(1)))))

# $(1): revision, $(2): view corner
handoff_liberty.genk_strip = $(call handoff_cells,$(2)) $(STRIP_MEMORY_LIBS)
handoff_liberty.genk_tds   = $(call handoff_cells,$(2)) $(HANDOFF_ABSTRACT.$(1))/genk_strip_$(2).lib

# The kit's clock gates pass the falling clock edge only under a when
# condition on their enables, so OpenSTA leaves the registers behind a gate
# held open untimed. The copies drop that condition, as for flat timing.
$(HANDOFF_BUILD)/liberty/%.lib: $(KIT_LIBERTY)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# ----------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------

# $(1): revision, $(2): level
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/, \
                   $(2).gds $(2).lef $(2).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) \
                   timing/summary.rpt)

# Layout, with the partitions merged at the top, and netlist
$(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/$(2).,gds v): $(HANDOFF_BUILD)/$(1)/$(2)/$(2).%: \
    $(HANDOFF_SOURCE.$(1).$(2))/final.gds
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE.$(1).$(2))/final.$$* $$@

# The kit has one set of extraction rules, so the flow extracts once and
# every corner gets that one file
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(corner).spef): \
    $(HANDOFF_SOURCE.$(1).$(2))/final.gds
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE.$(1).$(2))/final.spef $$@

# Abstract and timing views, made beside the abstract in one run
$(HANDOFF_BUILD)/$(1)/$(2)/$(2).lef: $(HANDOFF_SOURCE.$(1).$(2))/views/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_SOURCE.$(1).$(2))/views/$(2).lef
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE.$(1).$(2))/views/$(2)_$$*.lib $$@

# Timing summary of every session
$(HANDOFF_BUILD)/$(1)/$(2)/timing/summary.rpt: \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
      $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(mode)_$(corner)/summary.rpt))
	awk 'FNR > 1 || NR == 1' $$^ > $$@
endef

# ----------------------------------------------------------------------
# Timing of one level, mode and corner
# ----------------------------------------------------------------------

# One session a mode and corner. The slow session of each mode also writes
# that mode's constraints, resolved against the layout.
# $(1): revision, $(2): level, $(3): mode, $(4): corner
define handoff_session
$(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/summary.rpt \
$(if $(filter slow,$(4)),$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(3).sdc &,): \
    scripts/handoff_timing.tcl $(HANDOFF_SDC.$(1).$(2)) $(HANDOFF_BUILD)/$(1)/$(2)/$(2).v \
    $(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(4).spef $(call handoff_liberty.$(2),$(1),$(4))
	rm -rf $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)
	mkdir -p $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_LIBERTY="$(strip $(call handoff_liberty.$(2),$(1),$(4)))" \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/$(1)/$(2)/$(2).v \
	HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(4).spef \
	HANDOFF_SDC=$(firstword $(HANDOFF_SDC.$(1).$(2))) \
	HANDOFF_SDC_OUT=$(if $(filter slow,$(4)),$(HANDOFF_BUILD)/$(1)/$(2)/$(2)_$(3).sdc) \
	HANDOFF_REPORTS=$(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4) \
	  $(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/sta.log 2>&1 \
	  || (tail -5 $(HANDOFF_BUILD)/$(1)/$(2)/timing/$(3)_$(4)/sta.log; false)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(revision),$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
    $(eval $(call handoff_session,$(revision),$(level),$(mode),$(corner)))))))

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

handoff: $(HANDOFF_FILES)
	@tail -n +1 $(filter %/timing/summary.rpt,$^)
