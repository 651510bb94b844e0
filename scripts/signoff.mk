# ----------------------------------------------------------------------
# signoff.mk                   Sign-off of every level and own checks
# ----------------------------------------------------------------------

.PHONY: flat-timing check-clocks signoff

STA            ?= sta
SIGNOFF        ?= signoff
FLAT_BUILD     ?= build/flat
FLAT_SDC       ?= constraints/genk_tds.sdc
FLAT_MODES      = func shift
FLAT_CORNERS    = SS FF
FLAT_SESSIONS   = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# ----------------------------------------------------------------------
# Flat timing inputs
# ----------------------------------------------------------------------

# FLAT_SOURCE=signoff reads each level's netlist and parasitics as the
# sign-off runs extracted them. The default reads the flows' final
# netlists, or the placed top with estimated wires and an ideal top clock
# while the top has no final netlist.
FLAT_SOURCE    ?= flow
SIGNOFF_OUT     = build/signoff

# Sign-off runs that FLAT_SOURCE=signoff reads: the base's by default, the
# revision's with genk_strip_eco and genk_tds_eco
FLAT_STRIP_RUN ?= genk_strip
FLAT_TOP_RUN   ?= genk_tds

ifeq ($(FLAT_SOURCE),signoff)
FLAT_STRIP_NETLIST = $(SIGNOFF_OUT)/$(FLAT_STRIP_RUN)/layout/final.v
FLAT_TOP_NETLIST   = $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/layout/final.v
flat_strip_spef    = $(SIGNOFF_OUT)/$(FLAT_STRIP_RUN)/parasitics/$(1).spef
flat_top_spef      = $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/parasitics/$(1).spef
FLAT_TOP_CLOCK     = propagated
else ifeq ($(FLAT_SOURCE),flow)
FLAT_STRIP_NETLIST = $(STRIP_BUILD)/final.v
flat_strip_spef    = $(STRIP_BUILD)/final.spef
ifneq ($(wildcard $(TOP_BUILD)/final.v),)
FLAT_TOP_NETLIST   = $(TOP_BUILD)/final.v
flat_top_spef      = $(TOP_BUILD)/final.spef
FLAT_TOP_CLOCK     = propagated
else
FLAT_TOP_NETLIST   = $(FLAT_BUILD)/top_placed.v
flat_top_spef      = $(FLAT_BUILD)/top_placed.spef
FLAT_TOP_CLOCK     = ideal
endif
else
$(error FLAT_SOURCE must be flow or signoff, not $(FLAT_SOURCE))
endif

# Kit Liberty of one corner, with run-time copies of the sequential
# cells. A second argument narrows the threshold voltages.
KIT_LIBERTY     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS        = RVT LVT SLVT
flat_liberty    = $(foreach vt,$(or $(2),$(FLAT_VTS)), \
                    $(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                  $(KIT_LIBERTY)/fakeregfile_128x64.lib $(KIT_LIBERTY)/fakeram7_256x32.lib

# The kit's clock gates pass the falling clock edge only under a when
# condition on their enables. OpenSTA then passes no rising edge through
# a gate whose enable is held at 1, as test_mode holds every gate in
# shift, and leaves the registers behind it untimed. The copies drop that
# condition.
$(FLAT_BUILD)/liberty/%.lib: $(KIT_LIBERTY)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# Netlist and wires of the placed top
FLAT_ESTIMATE_LEFS = $(NETLIST_LEFS) $(STRIP_ABSTRACT)

$(FLAT_BUILD)/top_placed.v $(FLAT_BUILD)/top_placed.spef &: $(TOP_DEF) $(STRIP_ABSTRACT) \
    $(dir $(STRIP_ABSTRACT))genk_strip_slow.lib scripts/flat_top_estimate.tcl
	mkdir -p $(FLAT_BUILD)
	FLAT_LEFS="$(FLAT_ESTIMATE_LEFS)" \
	FLAT_LIBERTY="$(call flat_liberty,SS,LVT SLVT) $(dir $(STRIP_ABSTRACT))genk_strip_slow.lib" \
	FLAT_DEF=$(TOP_DEF) FLAT_WIRE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	FLAT_NETLIST=$(FLAT_BUILD)/top_placed.v FLAT_SPEF=$(FLAT_BUILD)/top_placed.spef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/flat_top_estimate.tcl > $(FLAT_BUILD)/top_placed.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/top_placed.log; false)
	! grep -E '^\[(WARNING|ERROR)' $(FLAT_BUILD)/top_placed.log

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# One session for each mode and corner
define flat_session
$(FLAT_BUILD)/$(1)_$(2)/summary.tsv $(FLAT_BUILD)/$(1)_$(2)/clock_arrivals.tsv &: \
    scripts/flat_timing.tcl $(FLAT_SDC) $(FLAT_STRIP_NETLIST) $(FLAT_TOP_NETLIST) \
    $(call flat_strip_spef,$(2)) $(call flat_top_spef,$(2)) $(call flat_liberty,$(2))
	rm -rf $(FLAT_BUILD)/$(1)_$(2)
	mkdir -p $(FLAT_BUILD)/$(1)_$(2)
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
	FLAT_LIBERTY="$(strip $(call flat_liberty,$(2)))" FLAT_SDC=$(FLAT_SDC) \
	FLAT_STRIP_NETLIST=$(FLAT_STRIP_NETLIST) FLAT_STRIP_SPEF=$(call flat_strip_spef,$(2)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_REPORTS=$(FLAT_BUILD)/$(1)_$(2) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2)/sta.log 2>&1 \
	  || (tail -5 $(FLAT_BUILD)/$(1)_$(2)/sta.log; false)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(addsuffix /summary.tsv,$(addprefix $(FLAT_BUILD)/,$(FLAT_SESSIONS))) scripts/check_flat_timing.py
	$(PYTHON) scripts/check_flat_timing.py $(addprefix $(FLAT_BUILD)/,$(FLAT_SESSIONS))

# Port register arrival and insertion delay, from the functional session
# at the slow corner
check-clocks: $(FLAT_BUILD)/func_SS/clock_arrivals.tsv scripts/check_clock_budget.py
	$(PYTHON) scripts/check_clock_budget.py $<

# ----------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------

# Largest distance from a register to a full spare group, with the
# groups of each area. The areas are the partition's bands and the two
# halves of its memory column, and the top's west region and bands.
.PHONY: check-spares-strip check-spares-top

SPARE_REACH_LIMIT ?= 25
SPARE_CELL_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_STRIP_DEF   ?= $(STRIP_BUILD)/final.def
SPARE_TOP_DEF     ?= $(TOP_BUILD)/final.def
spare_reach        = $(PYTHON) scripts/spare_reach.py --def $(1) $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
                       --limit $(SPARE_REACH_LIMIT) --groups $(2)
spare_groups       = $(shell sed -n 's/^export SPARE_GROUPS *= *//p' $(1))

check-spares-strip:
	$(call spare_reach,$(SPARE_STRIP_DEF),$(call spare_groups,$(STRIP_CONFIG))) \
	  --region 'south band' 0 0 25.92 10.46 --region 'estimate memories' 0 10.46 25.92 145.2 \
	  --region 'threshold copies' 0 145.2 25.92 313.54 --region 'north band' 0 313.54 25.92 324

check-spares-top:
	$(call spare_reach,$(SPARE_TOP_DEF),$(call spare_groups,$(TOP_CONFIG))) \
	  --region 'west region' 0 12.96 30.24 336.96 --region 'south band' 0 0 322.2 12.96 \
	  --region 'north band' 0 336.96 322.2 349.11

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every step runs, whatever the one before it gave, and the target fails
# at the end if any step failed. The base comes first, then the revision
# on its routed databases.
SIGNOFF_STEPS   = $(SIGNOFF_OUT)/steps

# RELEASE=1 holds both levels to the release bars, and RECORD=1 writes
# each level's figures to runs/signoff.csv, to be committed after a change
# that moves them
SIGNOFF_FLAGS   = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

STRIP_ECO_FINAL = $(STRIP_ECO_BUILD)/final.v
TOP_ECO_FINAL   = $(TOP_ECO_BUILD)/final.v
ECO_CHECKS      = build/checks_eco
# The locked limits' port budgets bind ahead of any in the revision's
# sign-off configuration, so the revision's written constraints are held
# to its budgets here.
ECO_BUDGETS     = --budget 'pix_*:input:556' --budget 'cnv_*:output:611' --budget 'emit_*:output:556'
ECO_FLAT        = FLAT_SOURCE=signoff FLAT_BUILD=build/flat_eco FLAT_SDC=$(TOP_ECO_SDC) \
                  FLAT_STRIP_RUN=genk_strip_eco FLAT_TOP_RUN=genk_tds_eco

# Metal-only revision, held to the budget revision
STRIP_MECO_FINAL = $(STRIP_MECO_BUILD)/final.v
TOP_MECO_FINAL   = $(TOP_MECO_BUILD)/final.v
MECO_CHECKS      = build/checks_meco
MECO_FLAT        = FLAT_SOURCE=signoff FLAT_BUILD=build/flat_meco FLAT_SDC=$(TOP_ECO_SDC) \
                   FLAT_STRIP_RUN=genk_strip_meco FLAT_TOP_RUN=genk_tds_meco
# The reset check of the metal-only revision reads ID version 2, from the
# function-B copy's testbench
MECO_RESET_TB    = $(addprefix $(FUNCTION_B_BUILD)/,$(RESET_TB))
MECO_REVISION    = REVISION_CHECKS=build/checks/meco \
                   REVISION_STRIP_BASE=$(STRIP_ECO_BUILD)/final.def REVISION_STRIP_DEF=$(STRIP_MECO_BUILD)/final.def \
                   REVISION_TOP_BASE=$(TOP_ECO_BUILD)/final.def REVISION_TOP_DEF=$(TOP_MECO_BUILD)/final.def \
                   REVISION_TOP_ABSTRACT=$(TOP_MECO_BUILD)/abstract/genk_strip.lef

# One step: its verdict line goes to SIGNOFF_STEPS/NAME.result, its log
# beside it, and the step's stamp is made whatever the verdict, so that
# every step runs
define signoff_step
	@start=$$(date +%s); began=$$(date +%H:%M:%S); \
	if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-22s %-4s %6s s  from %s  %s\n' $(1) $$result $$(($$(date +%s) - start)) $$began \
	  $(SIGNOFF_STEPS)/$(1).log > $(SIGNOFF_STEPS)/$(1).result; \
	cat $(SIGNOFF_STEPS)/$(1).result; \
	if [ $$result = FAIL ]; then tail -3 $(SIGNOFF_STEPS)/$(1).log | sed 's/^/      /'; fi
	@touch $(SIGNOFF_STEPS)/$(1).done
endef

# Steps run side by side where their inputs allow, SIGNOFF_JOBS at a time.
# The six sign-off runs of the 900 MHz line follow one another, since each
# top's run needs its partition's run on the same layout, and so do the
# grade's two. The two lines' runs may overlap. Steps that build into one folder (the
# checks' models and the classification) run in one chain.
SIGNOFF_JOBS ?= 4
# A step's own make runs its goals in order, one at a time, as the flow's
# stages need: the flow's make takes several stages as goals of one call.
STEP_MAKE = $(MAKE) -j1
S = $(SIGNOFF_STEPS)
step_done = $(addprefix $(SIGNOFF_STEPS)/,$(addsuffix .done,$(1)))

SIGNOFF_ORDER = build_strip build_top signoff_strip signoff_top flat_timing clocks \
  reset_x scan_strip scan_top floorplan_strip floorplan_top spares_strip spares_top bumps_top \
  slvt_strip slvt_top classify_strip classify_top handoff_base \
  build_strip_eco build_top_eco signoff_strip_eco signoff_top_eco flat_timing_eco clocks_eco \
  reset_x_eco scan_strip_eco scan_top_eco budgets_top_eco spares_strip_eco spares_top_eco \
  floorplan_top_eco bumps_top_eco slvt_strip_eco slvt_top_eco classify_strip_eco classify_top_eco \
  clock_tree_strip clock_tree_top cells_strip cells_top equiv_strip_eco equiv_top_eco \
  function_b build_strip_meco build_top_meco signoff_strip_meco signoff_top_meco \
  flat_timing_meco clocks_meco reset_x_meco scan_strip_meco scan_top_meco budgets_top_meco \
  slvt_strip_meco slvt_top_meco clock_tree_strip_meco clock_tree_top_meco cells_strip_meco \
  cells_top_meco \
  build_strip_1ghz build_top_1ghz signoff_strip_1ghz signoff_top_1ghz flat_timing_1ghz clocks_1ghz \
  reset_x_1ghz scan_strip_1ghz scan_top_1ghz floorplan_strip_1ghz floorplan_top_1ghz budgets_top_1ghz \
  spares_strip_1ghz spares_top_1ghz bumps_top_1ghz slvt_strip_1ghz slvt_top_1ghz classify_strip_1ghz \
  classify_top_1ghz port_reset handoff

.PHONY: signoff signoff-steps
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@echo
	@echo "Sign-off steps"
	@for step in $(SIGNOFF_ORDER); do \
	  cat $(SIGNOFF_STEPS)/$$step.result 2>/dev/null || printf '%-22s MISSING\n' $$step; \
	done | tee $(SIGNOFF_STEPS)/summary.txt
	@! grep -q -E ' (FAIL|MISSING)' $(SIGNOFF_STEPS)/summary.txt

signoff-steps: $(call step_done,$(SIGNOFF_ORDER))

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------

$(S)/build_strip.done:
	$(call signoff_step,build_strip,$(STEP_MAKE) final-strip views-strip)
$(S)/build_top.done: $(call step_done,build_strip)
	$(call signoff_step,build_top,$(STEP_MAKE) final-top views-top)

$(S)/signoff_strip.done: $(call step_done,build_strip)
	$(call signoff_step,signoff_strip,$(SIGNOFF) run signoff/genk_strip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_strip)
$(S)/signoff_top.done: $(call step_done,build_top signoff_strip)
	$(call signoff_step,signoff_top,$(SIGNOFF) run signoff/genk_tds.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_tds)

# Flat timing reads both runs' parasitics. The base's hand-off comes
# before the revision's top run, since that run plants a fault in it.
$(S)/flat_timing.done: $(call step_done,signoff_top)
	$(call signoff_step,flat_timing,$(MAKE) -k -j2 flat-timing FLAT_SOURCE=signoff FLAT_BUILD=$(FLAT_BUILD))
$(S)/clocks.done: $(call step_done,flat_timing)
	$(call signoff_step,clocks,$(STEP_MAKE) check-clocks FLAT_SOURCE=signoff FLAT_BUILD=$(FLAT_BUILD))
$(S)/handoff_base.done: $(call step_done,clocks)
	$(call signoff_step,handoff_base,$(MAKE) -j4 handoff HANDOFF_REVISIONS=base)

# Own checks of the base layout, in one chain
$(S)/reset_x.done: $(call step_done,build_top)
	$(call signoff_step,reset_x,$(STEP_MAKE) check-reset-x NETLIST="$(TOP_FINAL) $(STRIP_FINAL)")
$(S)/scan_strip.done: $(call step_done,reset_x)
	$(call signoff_step,scan_strip,$(STEP_MAKE) check-scan-strip STRIP_NETLIST=$(STRIP_FINAL))
$(S)/scan_top.done: $(call step_done,scan_strip)
	$(call signoff_step,scan_top,$(STEP_MAKE) check-scan-top STRIP_NETLIST=$(STRIP_FINAL) TOP_NETLIST=$(TOP_FINAL))
$(S)/floorplan_strip.done: $(call step_done,scan_top)
	$(call signoff_step,floorplan_strip,$(STEP_MAKE) check-strip-floorplan)
$(S)/floorplan_top.done: $(call step_done,floorplan_strip)
	$(call signoff_step,floorplan_top,$(STEP_MAKE) check-top-floorplan)
$(S)/spares_strip.done: $(call step_done,floorplan_top)
	$(call signoff_step,spares_strip,$(STEP_MAKE) check-spares-strip)
$(S)/spares_top.done: $(call step_done,spares_strip)
	$(call signoff_step,spares_top,$(STEP_MAKE) check-spares-top)
$(S)/bumps_top.done: $(call step_done,spares_top)
	$(call signoff_step,bumps_top,$(STEP_MAKE) check-bumps-top)
$(S)/slvt_strip.done: $(call step_done,bumps_top)
	$(call signoff_step,slvt_strip,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(STRIP_FINAL))
$(S)/slvt_top.done: $(call step_done,slvt_strip)
	$(call signoff_step,slvt_top,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(TOP_FINAL))
$(S)/classify_strip.done: $(call step_done,slvt_top)
	$(call signoff_step,classify_strip,$(STEP_MAKE) classify-strip)
$(S)/classify_top.done: $(call step_done,classify_strip)
	$(call signoff_step,classify_top,$(STEP_MAKE) classify-top)

# ----------------------------------------------------------------------
# Budget revision, on the base's routed databases
# ----------------------------------------------------------------------

# The partition's revision is the base layout, which its frozen table
# holds to the base, so its floorplan is checked once, in the base.
$(S)/build_strip_eco.done: $(call step_done,build_top)
	$(call signoff_step,build_strip_eco,$(STEP_MAKE) eco-strip views-strip-eco)
$(S)/build_top_eco.done: $(call step_done,build_strip_eco)
	$(call signoff_step,build_top_eco,$(STEP_MAKE) eco-top views-top-eco)

$(S)/signoff_strip_eco.done: $(call step_done,build_strip_eco signoff_top)
	$(call signoff_step,signoff_strip_eco,$(SIGNOFF) run signoff/genk_strip_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_strip_eco)
$(S)/signoff_top_eco.done: $(call step_done,build_top_eco signoff_strip_eco handoff_base)
	$(call signoff_step,signoff_top_eco,$(SIGNOFF) run signoff/genk_tds_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_tds_eco)

$(S)/flat_timing_eco.done: $(call step_done,signoff_top_eco)
	$(call signoff_step,flat_timing_eco,$(MAKE) -k -j2 flat-timing $(ECO_FLAT))
$(S)/clocks_eco.done: $(call step_done,flat_timing_eco)
	$(call signoff_step,clocks_eco,$(STEP_MAKE) check-clocks $(ECO_FLAT))

# Own checks of the revision, in one chain after the base's
$(S)/reset_x_eco.done: $(call step_done,build_top_eco classify_top)
	$(call signoff_step,reset_x_eco,$(STEP_MAKE) check-reset-x NETLIST="$(TOP_ECO_FINAL) $(STRIP_ECO_FINAL)" CHECKS_BUILD=$(ECO_CHECKS))
$(S)/scan_strip_eco.done: $(call step_done,reset_x_eco)
	$(call signoff_step,scan_strip_eco,$(STEP_MAKE) check-scan-strip STRIP_NETLIST=$(STRIP_ECO_FINAL) CHECKS_BUILD=$(ECO_CHECKS))
$(S)/scan_top_eco.done: $(call step_done,scan_strip_eco)
	$(call signoff_step,scan_top_eco,$(STEP_MAKE) check-scan-top STRIP_NETLIST=$(STRIP_ECO_FINAL) TOP_NETLIST=$(TOP_ECO_FINAL) CHECKS_BUILD=$(ECO_CHECKS))
$(S)/budgets_top_eco.done: $(call step_done,scan_top_eco)
	$(call signoff_step,budgets_top_eco,$(PYTHON) scripts/check_port_budgets.py --sdc $(TOP_ECO_BUILD)/final.sdc $(ECO_BUDGETS))
$(S)/spares_strip_eco.done: $(call step_done,budgets_top_eco)
	$(call signoff_step,spares_strip_eco,$(STEP_MAKE) check-spares-strip SPARE_STRIP_DEF=$(STRIP_ECO_BUILD)/final.def)
$(S)/spares_top_eco.done: $(call step_done,spares_strip_eco)
	$(call signoff_step,spares_top_eco,$(STEP_MAKE) check-spares-top SPARE_TOP_DEF=$(TOP_ECO_BUILD)/final.def)
$(S)/floorplan_top_eco.done: $(call step_done,spares_top_eco)
	$(call signoff_step,floorplan_top_eco,$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_ECO_BUILD)/final.def --config $(TOP_CONFIG) --lef $(TOP_VIEWS)/genk_strip.lef --emit-edge east)
$(S)/bumps_top_eco.done: $(call step_done,floorplan_top_eco)
	$(call signoff_step,bumps_top_eco,$(call bump_sources,$(TOP_ECO_BUILD)/final.def,$(TOP_ECO_BUILD)/bumps.toml) && diff -u $(TOP_BUMPS) $(TOP_ECO_BUILD)/bumps.toml)
$(S)/slvt_strip_eco.done: $(call step_done,bumps_top_eco)
	$(call signoff_step,slvt_strip_eco,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(STRIP_ECO_FINAL))
$(S)/slvt_top_eco.done: $(call step_done,slvt_strip_eco)
	$(call signoff_step,slvt_top_eco,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(TOP_ECO_FINAL))
$(S)/classify_strip_eco.done: $(call step_done,slvt_top_eco)
	$(call signoff_step,classify_strip_eco,$(STEP_MAKE) classify-strip-eco)
$(S)/classify_top_eco.done: $(call step_done,classify_strip_eco)
	$(call signoff_step,classify_top_eco,$(STEP_MAKE) classify-top-eco)
$(S)/clock_tree_strip.done: $(call step_done,classify_top_eco)
	$(call signoff_step,clock_tree_strip,$(STEP_MAKE) check-clock-tree-strip)
$(S)/clock_tree_top.done: $(call step_done,clock_tree_strip)
	$(call signoff_step,clock_tree_top,$(STEP_MAKE) check-clock-tree-top)
$(S)/cells_strip.done: $(call step_done,clock_tree_top)
	$(call signoff_step,cells_strip,$(STEP_MAKE) count-cells-strip)
$(S)/cells_top.done: $(call step_done,cells_strip)
	$(call signoff_step,cells_top,$(STEP_MAKE) count-cells-top)
$(S)/equiv_strip_eco.done: $(call step_done,cells_top)
	$(call signoff_step,equiv_strip_eco,$(STEP_MAKE) equiv-revision-strip)
$(S)/equiv_top_eco.done: $(call step_done,equiv_strip_eco)
	$(call signoff_step,equiv_top_eco,$(STEP_MAKE) equiv-revision-top)

# ----------------------------------------------------------------------
# Metal-only revision of function B, on the budget revision
# ----------------------------------------------------------------------

# Its own proof against the start is left out, since function B differs
# from it by design; sign-off's equivalence with function B stands instead.
# The top's function-B netlist binds the partition's slow timing view.
$(S)/function_b.done: $(call step_done,build_top)
	$(call signoff_step,function_b,$(STEP_MAKE) function-b synth-function-b)
$(S)/build_strip_meco.done: $(call step_done,function_b build_top_eco)
	$(call signoff_step,build_strip_meco,$(STEP_MAKE) meco-strip views-strip-meco)
$(S)/build_top_meco.done: $(call step_done,build_strip_meco)
	$(call signoff_step,build_top_meco,$(STEP_MAKE) meco-top views-top-meco)

$(S)/signoff_strip_meco.done: $(call step_done,build_strip_meco signoff_top_eco)
	$(call signoff_step,signoff_strip_meco,$(SIGNOFF) run signoff/genk_strip_meco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_strip_meco)
$(S)/signoff_top_meco.done: $(call step_done,build_top_meco signoff_strip_meco)
	$(call signoff_step,signoff_top_meco,$(SIGNOFF) run signoff/genk_tds_meco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_tds_meco)

$(S)/flat_timing_meco.done: $(call step_done,signoff_top_meco clocks_eco)
	$(call signoff_step,flat_timing_meco,$(MAKE) -k -j2 flat-timing $(MECO_FLAT))
$(S)/clocks_meco.done: $(call step_done,flat_timing_meco)
	$(call signoff_step,clocks_meco,$(STEP_MAKE) check-clocks $(MECO_FLAT))

# Own checks of the metal-only revision, in one chain after the revision's
$(S)/reset_x_meco.done: $(call step_done,build_top_meco equiv_top_eco)
	$(call signoff_step,reset_x_meco,$(STEP_MAKE) check-reset-x NETLIST="$(TOP_MECO_FINAL) $(STRIP_MECO_FINAL)" CHECKS_BUILD=$(MECO_CHECKS) RESET_TB="$(MECO_RESET_TB)")
$(S)/scan_strip_meco.done: $(call step_done,reset_x_meco)
	$(call signoff_step,scan_strip_meco,$(STEP_MAKE) check-scan-strip STRIP_NETLIST=$(STRIP_MECO_FINAL) CHECKS_BUILD=$(MECO_CHECKS))
$(S)/scan_top_meco.done: $(call step_done,scan_strip_meco)
	$(call signoff_step,scan_top_meco,$(STEP_MAKE) check-scan-top STRIP_NETLIST=$(STRIP_MECO_FINAL) TOP_NETLIST=$(TOP_MECO_FINAL) CHECKS_BUILD=$(MECO_CHECKS))
$(S)/budgets_top_meco.done: $(call step_done,scan_top_meco)
	$(call signoff_step,budgets_top_meco,$(PYTHON) scripts/check_port_budgets.py --sdc $(TOP_MECO_BUILD)/final.sdc $(ECO_BUDGETS))
$(S)/slvt_strip_meco.done: $(call step_done,budgets_top_meco)
	$(call signoff_step,slvt_strip_meco,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(STRIP_MECO_FINAL))
$(S)/slvt_top_meco.done: $(call step_done,slvt_strip_meco)
	$(call signoff_step,slvt_top_meco,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(TOP_MECO_FINAL))
$(S)/clock_tree_strip_meco.done: $(call step_done,slvt_top_meco)
	$(call signoff_step,clock_tree_strip_meco,$(STEP_MAKE) check-clock-tree-strip $(MECO_REVISION))
$(S)/clock_tree_top_meco.done: $(call step_done,clock_tree_strip_meco)
	$(call signoff_step,clock_tree_top_meco,$(STEP_MAKE) check-clock-tree-top $(MECO_REVISION))
$(S)/cells_strip_meco.done: $(call step_done,clock_tree_top_meco)
	$(call signoff_step,cells_strip_meco,$(STEP_MAKE) count-cells-strip $(MECO_REVISION))
$(S)/cells_top_meco.done: $(call step_done,cells_strip_meco)
	$(call signoff_step,cells_top_meco,$(STEP_MAKE) count-cells-top $(MECO_REVISION))

# ----------------------------------------------------------------------
# 1 GHz grade, from synthesis of the function-B copy
# ----------------------------------------------------------------------

# The grade's sign-off runs follow one another beside the 900 MHz line's.
# Its own checks run in one chain of their own, since they build into the
# grade's folders (build/checks_1ghz, build/classify_1ghz).
GRADE_FLAT    = FLAT_SOURCE=signoff FLAT_BUILD=build/flat_1ghz FLAT_SDC=$(GRADE_TOP_SDC) \
                FLAT_STRIP_RUN=genk_strip_1ghz FLAT_TOP_RUN=genk_tds_1ghz
GRADE_CHECKS  = build/checks_1ghz
GRADE_STRIP_FINAL = $(GRADE_STRIP_BUILD)/final.v
GRADE_TOP_FINAL   = $(GRADE_TOP_BUILD)/final.v

$(S)/build_strip_1ghz.done: $(call step_done,function_b)
	$(call signoff_step,build_strip_1ghz,$(STEP_MAKE) grade-designs grade-strip)
$(S)/build_top_1ghz.done: $(call step_done,build_strip_1ghz)
	$(call signoff_step,build_top_1ghz,$(STEP_MAKE) grade-top)

$(S)/signoff_strip_1ghz.done: $(call step_done,build_strip_1ghz)
	$(call signoff_step,signoff_strip_1ghz,$(SIGNOFF) run signoff/genk_strip_1ghz.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_strip_1ghz)
$(S)/signoff_top_1ghz.done: $(call step_done,build_top_1ghz signoff_strip_1ghz)
	$(call signoff_step,signoff_top_1ghz,$(SIGNOFF) run signoff/genk_tds_1ghz.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genk_tds_1ghz)

$(S)/flat_timing_1ghz.done: $(call step_done,signoff_top_1ghz)
	$(call signoff_step,flat_timing_1ghz,$(MAKE) -k -j2 flat-timing $(GRADE_FLAT))
$(S)/clocks_1ghz.done: $(call step_done,flat_timing_1ghz)
	$(call signoff_step,clocks_1ghz,$(STEP_MAKE) check-clocks $(GRADE_FLAT))

$(S)/reset_x_1ghz.done: $(call step_done,build_top_1ghz)
	$(call signoff_step,reset_x_1ghz,$(STEP_MAKE) check-reset-x NETLIST="$(GRADE_TOP_FINAL) $(GRADE_STRIP_FINAL)" CHECKS_BUILD=$(GRADE_CHECKS) RESET_TB="$(MECO_RESET_TB)")
$(S)/scan_strip_1ghz.done: $(call step_done,reset_x_1ghz)
	$(call signoff_step,scan_strip_1ghz,$(STEP_MAKE) check-scan-strip STRIP_NETLIST=$(GRADE_STRIP_FINAL) CHECKS_BUILD=$(GRADE_CHECKS))
$(S)/scan_top_1ghz.done: $(call step_done,scan_strip_1ghz)
	$(call signoff_step,scan_top_1ghz,$(STEP_MAKE) check-scan-top STRIP_NETLIST=$(GRADE_STRIP_FINAL) TOP_NETLIST=$(GRADE_TOP_FINAL) CHECKS_BUILD=$(GRADE_CHECKS))
$(S)/floorplan_strip_1ghz.done: $(call step_done,scan_top_1ghz)
	$(call signoff_step,floorplan_strip_1ghz,$(PYTHON) scripts/check_floorplan.py --def $(GRADE_STRIP_BUILD)/placed.def --config $(STRIP_CONFIG) $(addprefix --lef ,$(STRIP_LEFS)))
$(S)/floorplan_top_1ghz.done: $(call step_done,floorplan_strip_1ghz)
	$(call signoff_step,floorplan_top_1ghz,$(PYTHON) scripts/check_top_floorplan.py --def $(GRADE_TOP_BUILD)/placed.def --config $(TOP_CONFIG) --lef $(GRADE_TOP_BUILD)/abstract/genk_strip.lef --emit-edge east)
$(S)/budgets_top_1ghz.done: $(call step_done,floorplan_top_1ghz)
	$(call signoff_step,budgets_top_1ghz,$(PYTHON) scripts/check_port_budgets.py --sdc $(GRADE_TOP_BUILD)/final.sdc $(ECO_BUDGETS))
$(S)/spares_strip_1ghz.done: $(call step_done,budgets_top_1ghz)
	$(call signoff_step,spares_strip_1ghz,$(STEP_MAKE) check-spares-strip SPARE_STRIP_DEF=$(GRADE_STRIP_BUILD)/final.def)
$(S)/spares_top_1ghz.done: $(call step_done,spares_strip_1ghz)
	$(call signoff_step,spares_top_1ghz,$(STEP_MAKE) check-spares-top SPARE_TOP_DEF=$(GRADE_TOP_BUILD)/final.def)
$(S)/bumps_top_1ghz.done: $(call step_done,spares_top_1ghz)
	$(call signoff_step,bumps_top_1ghz,$(call bump_sources,$(GRADE_TOP_BUILD)/final.def,$(GRADE_TOP_BUILD)/bumps.toml) && diff -u $(TOP_BUMPS) $(GRADE_TOP_BUILD)/bumps.toml)
$(S)/slvt_strip_1ghz.done: $(call step_done,bumps_top_1ghz)
	$(call signoff_step,slvt_strip_1ghz,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(GRADE_STRIP_FINAL))
$(S)/slvt_top_1ghz.done: $(call step_done,slvt_strip_1ghz)
	$(call signoff_step,slvt_top_1ghz,$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(GRADE_TOP_FINAL))
$(S)/classify_strip_1ghz.done: $(call step_done,slvt_top_1ghz)
	$(call signoff_step,classify_strip_1ghz,$(STEP_MAKE) grade-classify-strip)
$(S)/classify_top_1ghz.done: $(call step_done,classify_strip_1ghz)
	$(call signoff_step,classify_top_1ghz,$(STEP_MAKE) grade-classify-top)

# The register port's decisions at a reset's assertion, on the RTL
$(S)/port_reset.done:
	$(call signoff_step,port_reset,$(STEP_MAKE) check-port-reset)

# Hand-off views and timing reports from the eight runs, last
$(S)/handoff.done: $(call step_done,$(filter-out handoff,$(SIGNOFF_ORDER)))
	$(call signoff_step,handoff,$(MAKE) -j4 handoff)
