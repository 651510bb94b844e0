# ----------------------------------------------------------------------
# equiv_revision.mk            eqcheck of the revision against the base
# ----------------------------------------------------------------------

.PHONY: equiv-revision-strip equiv-revision-top

EQUIV_REVISION             = bash tools/equiv_revision.sh
EQUIV_REVISION_BUILD      ?= build/checks/equiv_revision
EQUIV_REVISION_WALL_S     ?= 600
EQUIV_REVISION_THREADS    ?= 4

EQUIV_REVISION_STRIP_BASE ?= build/genk_strip/final.v
EQUIV_REVISION_STRIP_ECO  ?= build/genk_strip_eco/final.v
EQUIV_REVISION_TOP_BASE   ?= build/genk_tds/final.v
EQUIV_REVISION_TOP_ECO    ?= build/genk_tds_eco/final.v

# The partitions are black boxes at the top, compared at their pins
# through the base partition's slow timing view. The view is left out of
# the prerequisites, so that the check never rebuilds the base's views.
EQUIV_REVISION_STRIP_VIEW ?= build/genk_tds/abstract/genk_strip_slow.lib

EQUIV_REVISION_RUN         = EQUIV_WALL_S=$(EQUIV_REVISION_WALL_S) EQUIV_THREADS=$(EQUIV_REVISION_THREADS) \
                             $(EQUIV_REVISION)

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

equiv-revision-strip: $(EQUIV_REVISION_STRIP_BASE) $(EQUIV_REVISION_STRIP_ECO) tools/equiv_revision.sh
	$(EQUIV_REVISION_RUN) genk_strip "clk" $(EQUIV_REVISION_STRIP_BASE) $(EQUIV_REVISION_STRIP_ECO) \
	  $(EQUIV_REVISION_BUILD)/genk_strip

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

equiv-revision-top: $(EQUIV_REVISION_TOP_BASE) $(EQUIV_REVISION_TOP_ECO) tools/equiv_revision.sh
	$(EQUIV_REVISION_RUN) genk_tds "clk reg_clk" $(EQUIV_REVISION_TOP_BASE) $(EQUIV_REVISION_TOP_ECO) \
	  $(EQUIV_REVISION_BUILD)/genk_tds $(EQUIV_REVISION_STRIP_VIEW)
