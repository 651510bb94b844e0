# ----------------------------------------------------------------------
# checks.mk                    Revision clock tree and cell count checks
# ----------------------------------------------------------------------

.PHONY: check-clock-tree-strip check-clock-tree-top count-cells-strip count-cells-top \
        test-revision-checks test-revision-checks-strip test-revision-checks-top

PYTHON                ?= python3
REVISION_CHECKS       ?= build/checks/revision
REVISION_LIMIT_PCT     = 3

REVISION_STRIP_BASE   ?= build/genk_strip/final.def
REVISION_STRIP_DEF    ?= build/genk_strip_eco/final.def
REVISION_TOP_BASE     ?= build/genk_tds/final.def
REVISION_TOP_DEF      ?= build/genk_tds_eco/final.def

REVISION_KIT_LEF       = $(FLOW_HOME)/platforms/asap7/lef
REVISION_STRIP_LEFS    = $(REVISION_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(REVISION_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(REVISION_KIT_LEF)/fakeregfile_128x64.lef \
                         $(REVISION_KIT_LEF)/fakeram7_256x32.lef
REVISION_TOP_ABSTRACT ?= build/genk_tds/abstract/genk_strip.lef
REVISION_TOP_LEFS      = $(REVISION_STRIP_LEFS) $(REVISION_TOP_ABSTRACT)

# Cell functions, which tell clock buffers, inverters and gates from sinks
REVISION_KIT_LIBERTY   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REVISION_LIBERTY_FILE  = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                         SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
REVISION_LIBERTY       = $(foreach vt,LVT SLVT,$(addprefix $(REVISION_KIT_LIBERTY)/asap7sc7p5t_, \
                           $(subst %,$(vt),$(REVISION_LIBERTY_FILE))))

REVISION_STRIP_CLOCKS  = clk
REVISION_TOP_CLOCKS    = clk reg_clk

# $(1): base DEF, $(2): revision DEF, $(3): clock ports, $(4): LEFs, $(5): report
revision_clock_tree = $(PYTHON) scripts/compare_clock_tree.py --base $(1) --revision $(2) \
                        $(addprefix --clock ,$(3)) $(addprefix --lef ,$(4)) \
                        $(addprefix --liberty ,$(REVISION_LIBERTY)) --report $(5)

# $(1): base DEF, $(2): revision DEF, $(3): LEFs, $(4): report
revision_cell_count = $(PYTHON) scripts/count_revision_cells.py --base $(1) --revision $(2) \
                        --limit-pct $(REVISION_LIMIT_PCT) $(addprefix --lef ,$(3)) --report $(4)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

check-clock-tree-strip:
	mkdir -p $(REVISION_CHECKS)
	$(call revision_clock_tree,$(REVISION_STRIP_BASE),$(REVISION_STRIP_DEF),$(REVISION_STRIP_CLOCKS), \
	  $(REVISION_STRIP_LEFS),$(REVISION_CHECKS)/clock_tree_strip.rpt)

check-clock-tree-top:
	mkdir -p $(REVISION_CHECKS)
	$(call revision_clock_tree,$(REVISION_TOP_BASE),$(REVISION_TOP_DEF),$(REVISION_TOP_CLOCKS), \
	  $(REVISION_TOP_LEFS),$(REVISION_CHECKS)/clock_tree_top.rpt)

# ----------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------

count-cells-strip:
	mkdir -p $(REVISION_CHECKS)
	$(call revision_cell_count,$(REVISION_STRIP_BASE),$(REVISION_STRIP_DEF),$(REVISION_STRIP_LEFS), \
	  $(REVISION_CHECKS)/cell_count_strip.rpt)

count-cells-top:
	mkdir -p $(REVISION_CHECKS)
	$(call revision_cell_count,$(REVISION_TOP_BASE),$(REVISION_TOP_DEF),$(REVISION_TOP_LEFS), \
	  $(REVISION_CHECKS)/cell_count_top.rpt)

# ----------------------------------------------------------------------
# Checks on faulty layouts
# ----------------------------------------------------------------------

# Each check runs on the base against itself, then on copies of the base
# with known faults, which it must find. A check that passes a fault, or
# fails for another reason than the one laid in, stops the target. The
# altered copies are deleted at the end, since the top's take 150 MB each.
REVISION_FAULTS  ?= $(REVISION_CHECKS)/faults
REVISION_ALTER    = $(PYTHON) tests/cases/revision/alter_def.py

# $(1): command, $(2): log, $(3): exit status, $(4): pattern that the log must hold
revision_expect = status=0; $(1) > $(strip $(2)) 2>&1 || status=$$?; \
                  grep -E "^(moved|sink net) +[^ 0-9]|^(PASS|FAIL) " $(2) | head -5; \
                  test $$status -eq $(3) && grep -Eq "$(strip $(4))" $(2) \
                    || { echo "$(strip $(2)): expected exit $(3) and a line matching '$(strip $(4))'"; exit 1; }

# $(1): level, $(2): base DEF, $(3): clock ports, $(4): LEFs
define revision_fault_tests
	rm -rf $(REVISION_FAULTS)/$(1)
	mkdir -p $(REVISION_FAULTS)/$(1)
	@echo "== $(1): base against itself"
	$(call revision_expect,$(call revision_clock_tree,$(2),$(2),$(3),$(4),$(REVISION_FAULTS)/$(1)/tree_base.rpt), \
	  $(REVISION_FAULTS)/$(1)/tree_base.log,0,^PASS +clock tree identical)
	$(call revision_expect,$(call revision_cell_count,$(2),$(2),$(4),$(REVISION_FAULTS)/$(1)/count_base.rpt), \
	  $(REVISION_FAULTS)/$(1)/count_base.log,0,^PASS +0 changed cells)

	@echo "== $(1): one clock buffer moved by one site"
	$(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/tree_cell.def \
	  --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --shift-tree-cell
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/tree_cell.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_cell.rpt),$(REVISION_FAULTS)/$(1)/tree_cell.log,1, \
	  ^FAIL +clock tree differs. 1 difference in)
	grep -q '^moved ' $(REVISION_FAULTS)/$(1)/tree_cell.rpt

	@echo "== $(1): one register moved to another tree net"
	$(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/tree_sink.def \
	  --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --move-sink
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/tree_sink.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_sink.rpt),$(REVISION_FAULTS)/$(1)/tree_sink.log,1, \
	  ^FAIL +clock tree differs. 1 difference in)
	grep -q '^sink net ' $(REVISION_FAULTS)/$(1)/tree_sink.rpt

	@echo "== $(1): clock buffers resized, turned, removed and added"
	$(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/tree_cells.def \
	  --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --vary-tree-cells
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/tree_cells.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_cells.rpt),$(REVISION_FAULTS)/$(1)/tree_cells.log,1,^FAIL +clock tree differs)
	for change in resized turned removed added; do \
	  grep -q "^$$change " $(REVISION_FAULTS)/$(1)/tree_cells.rpt || { echo "no cell $$change"; exit 1; }; \
	done

	@echo "== $(1): two clock buffers on one net swap their output nets"
	$(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/tree_swap.def \
	  --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --swap-tree-outputs
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/tree_swap.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_swap.rpt),$(REVISION_FAULTS)/$(1)/tree_swap.log,1,^FAIL +clock tree differs)
	test $$(grep -c '^output net ' $(REVISION_FAULTS)/$(1)/tree_swap.rpt) -eq 2
	grep -q '^sink driver ' $(REVISION_FAULTS)/$(1)/tree_swap.rpt
	! grep -Eq '^(moved|resized|turned|input net|sink net) ' $(REVISION_FAULTS)/$(1)/tree_swap.rpt

	@echo "== $(1): one clock buffer renamed"
	$(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/tree_name.def \
	  --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --rename-tree-cell
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/tree_name.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_name.rpt),$(REVISION_FAULTS)/$(1)/tree_name.log,1,^FAIL +clock tree differs)
	grep -q '^removed ' $(REVISION_FAULTS)/$(1)/tree_name.rpt
	grep -Eq '^added +relabelled_' $(REVISION_FAULTS)/$(1)/tree_name.rpt

	@echo "== $(1): no such clock port, and a cut DEF"
	$(call revision_expect,$(call revision_clock_tree,$(2),$(2),no_clock,$(4),$(REVISION_FAULTS)/$(1)/tree_none.rpt), \
	  $(REVISION_FAULTS)/$(1)/tree_none.log,1,^FAIL +clock tree not found in the base and revision DEF)
	head -n 20000 $(2) > $(REVISION_FAULTS)/$(1)/cut.def
	$(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/cut.def,$(3),$(4), \
	  $(REVISION_FAULTS)/$(1)/tree_cut.rpt),$(REVISION_FAULTS)/$(1)/tree_cut.log,1,^FAIL +no comparison)
	$(call revision_expect,$(call revision_cell_count,$(2),$(REVISION_FAULTS)/$(1)/cut.def,$(4), \
	  $(REVISION_FAULTS)/$(1)/count_cut.rpt),$(REVISION_FAULTS)/$(1)/count_cut.log,1,^FAIL +no count)

	@echo "== $(1): cells outside the tree changed, at the limit and one past it"
	limit=$$(sed -n 's/^limit  *\([0-9][0-9]*\) .*/\1/p' $(REVISION_FAULTS)/$(1)/count_base.rpt); \
	  test -n "$$limit" || exit 1; \
	  $(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/cells_limit.def \
	    --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --change-cells $$limit || exit 1; \
	  $(call revision_expect,$(call revision_cell_count,$(2),$(REVISION_FAULTS)/$(1)/cells_limit.def,$(4), \
	    $(REVISION_FAULTS)/$(1)/count_limit.rpt),$(REVISION_FAULTS)/$(1)/count_limit.log,0, \
	    ^PASS +$$limit changed cells); \
	  $(call revision_expect,$(call revision_clock_tree,$(2),$(REVISION_FAULTS)/$(1)/cells_limit.def,$(3),$(4), \
	    $(REVISION_FAULTS)/$(1)/tree_limit.rpt),$(REVISION_FAULTS)/$(1)/tree_limit.log,0, \
	    ^PASS +clock tree identical); \
	  $(REVISION_ALTER) $(2) $(REVISION_FAULTS)/$(1)/cells_over.def \
	    --clock-report $(REVISION_FAULTS)/$(1)/tree_base.rpt --change-cells $$((limit + 1)) || exit 1; \
	  $(call revision_expect,$(call revision_cell_count,$(2),$(REVISION_FAULTS)/$(1)/cells_over.def,$(4), \
	    $(REVISION_FAULTS)/$(1)/count_over.rpt),$(REVISION_FAULTS)/$(1)/count_over.log,1, \
	    ^FAIL +$$((limit + 1)) changed cells); \
	  for figure in "added +1" "removed +1" "resized +2" "moved +$$((limit + 1 - 3))"; do \
	    grep -Eq "^$$figure$$" $(REVISION_FAULTS)/$(1)/count_over.rpt || { echo "no line '$$figure'"; exit 1; }; \
	  done

	rm -f $(REVISION_FAULTS)/$(1)/*.def
endef

test-revision-checks: test-revision-checks-strip test-revision-checks-top

test-revision-checks-strip:
	$(call revision_fault_tests,strip,$(REVISION_STRIP_BASE),$(REVISION_STRIP_CLOCKS),$(REVISION_STRIP_LEFS))

test-revision-checks-top:
	$(call revision_fault_tests,top,$(REVISION_TOP_BASE),$(REVISION_TOP_CLOCKS),$(REVISION_TOP_LEFS))
