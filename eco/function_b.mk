# ----------------------------------------------------------------------
# function_b.mk                Function-B copy and its netlists
# ----------------------------------------------------------------------

.PHONY: function-b synth-function-b

FUNCTION_B_BUILD    ?= build/function_b
FUNCTION_B_DIRS      = rtl tb model tests doc designs sim constraints
FUNCTION_B_FILES    := $(shell find $(FUNCTION_B_DIRS) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)
FUNCTION_B_PATCHES   = $(sort $(wildcard eco/function_b/*.patch))
FUNCTION_B_SCRIPTS   = eco/function_b/design_json.py eco/function_b.mk
FUNCTION_B_STAMPS    = $(FUNCTION_B_BUILD)/stamps
FUNCTION_B_DESIGNS   = $(FUNCTION_B_BUILD)/designs/genk_strip.json $(FUNCTION_B_BUILD)/designs/genk_tds.json
FUNCTION_B_STRIP_RTL = $(addprefix $(FUNCTION_B_BUILD)/,$(STRIP_RTL))
FUNCTION_B_TOP_RTL   = $(addprefix $(FUNCTION_B_BUILD)/,$(TOP_RTL))

function-b: $(FUNCTION_B_DESIGNS)
synth-function-b: $(FUNCTION_B_BUILD)/genk_strip.v $(FUNCTION_B_BUILD)/genk_tds.v

# ----------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------

# The committed sources are copied afresh and patched, the case tables are
# written again by the patched model, whose own tests then run on them, and
# the design files are rewritten to name the copy from the project's root.
# A patch that does not apply exactly stops the target.
$(FUNCTION_B_STAMPS)/copy: $(FUNCTION_B_FILES) $(FUNCTION_B_PATCHES) $(FUNCTION_B_SCRIPTS)
	$(content_stamp)

$(FUNCTION_B_DESIGNS) &: $(FUNCTION_B_STAMPS)/copy
	rm -rf $(addprefix $(FUNCTION_B_BUILD)/,$(FUNCTION_B_DIRS))
	cp --parents $(FUNCTION_B_FILES) $(FUNCTION_B_BUILD)/
	@test -n "$(FUNCTION_B_PATCHES)" || (echo "function-b: no patch in eco/function_b"; false)
	for patch in $(FUNCTION_B_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(FUNCTION_B_BUILD) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch || { echo "function-b: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(FUNCTION_B_BUILD)/model/make_cases.py --out $(FUNCTION_B_BUILD)/tests/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(FUNCTION_B_BUILD)/tests/model_test.py
	$(PYTHON) eco/function_b/design_json.py --root $(FUNCTION_B_BUILD) $(FUNCTION_B_DESIGNS)

# The copy's sources are written by the recipe above
$(sort $(FUNCTION_B_STRIP_RTL) $(FUNCTION_B_TOP_RTL)): $(FUNCTION_B_DESIGNS) ;

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The base's scripts and constraints, on the copy's RTL. The top binds the
# partition to the base's slow timing view, since function B keeps the
# partition's ports.
FUNCTION_B_STRIP_LIB ?= $(TOP_VIEWS)/genk_strip_slow.lib

$(FUNCTION_B_STAMPS)/synth_strip: $(FUNCTION_B_STRIP_RTL) $(STRIP_SDC) tools/synth_strip.tcl
	$(content_stamp)

$(FUNCTION_B_BUILD)/genk_strip.v: $(FUNCTION_B_STAMPS)/synth_strip
	mkdir -p $(FUNCTION_B_BUILD)/synth_strip
	printf '%s\n' $(abspath $(FUNCTION_B_STRIP_RTL)) > $(FUNCTION_B_BUILD)/synth_strip/rtl.f
	$(SYNTH_STRIP) $(FUNCTION_B_BUILD)/synth_strip/rtl.f $(STRIP_SDC) $(FUNCTION_B_BUILD)/synth_strip \
	  > $(FUNCTION_B_BUILD)/synth_strip/synth.log 2>&1 || (tail -30 $(FUNCTION_B_BUILD)/synth_strip/synth.log; false)
	$(PYTHON) scripts/check_vt_share.py --max-pct 32 $(FUNCTION_B_BUILD)/synth_strip/genk_strip.v \
	  | tee $(FUNCTION_B_BUILD)/synth_strip/vt_share.rpt
	cp $(FUNCTION_B_BUILD)/synth_strip/genk_strip.v $@

$(FUNCTION_B_STAMPS)/synth_top: $(FUNCTION_B_TOP_RTL) $(TOP_SDC) $(FUNCTION_B_STRIP_LIB) tools/tools.mk \
                                $(filter %.tcl,$(SYNTH_TOP))
	$(content_stamp)

$(FUNCTION_B_BUILD)/genk_tds.v: $(FUNCTION_B_STAMPS)/synth_top
	@test -n "$(SYNTH_TOP)" || (echo "synth-function-b: tools/tools.mk defines no SYNTH_TOP"; false)
	mkdir -p $(FUNCTION_B_BUILD)/synth_top
	printf '%s\n' $(abspath $(FUNCTION_B_TOP_RTL)) > $(FUNCTION_B_BUILD)/synth_top/rtl.f
	$(SYNTH_TOP) $(FUNCTION_B_BUILD)/synth_top/rtl.f $(TOP_SDC) $(FUNCTION_B_BUILD)/synth_top $(FUNCTION_B_STRIP_LIB) \
	  > $(FUNCTION_B_BUILD)/synth_top/synth.log 2>&1 || (tail -30 $(FUNCTION_B_BUILD)/synth_top/synth.log; false)
	cp $(FUNCTION_B_BUILD)/synth_top/genk_tds.v $@
