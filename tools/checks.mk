# ----------------------------------------------------------------------
# checks.mk                    Reset and scan simulations with Poppy
# ----------------------------------------------------------------------

.PHONY: check-reset-x check-reset-x-fault check-scan-strip check-scan-top check-port-reset \
        check-port-random check-port-random-fault

POPPY           ?= poppy
OPENROAD        ?= openroad
YOSYS           ?= yosys
PYTHON          ?= python3
CHECK_THREADS   ?= 4
CHECKS_BUILD    ?= build/checks

POPPY_SIM        = $(POPPY) sim --threads $(CHECK_THREADS)

CHECK_RTL        = rtl/common/genk_pkg.sv \
                   $(filter-out %/genk_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                   $(sort $(wildcard rtl/top/*.sv rtl/strip/*.sv))
MACRO_MODELS     = sim/models/fakeram7_256x32.v sim/models/fakeregfile_128x64.v

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit models only its RVT cells. The netlists use LVT and SLVT, whose
# function is the same, so each is a run-time copy with the suffix changed.
# The models guard their own primitives, so these compile once.
KIT_CELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS      = $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v

KIT_MODEL_FILES  = $(filter-out %/dff.v,$(sort $(wildcard $(KIT_CELL_MODELS)/*.v)))

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_MODEL_FILES)
	@test -n "$(KIT_MODEL_FILES)" || (echo "no cell models in $(KIT_CELL_MODELS)"; false)
	mkdir -p $(@D)
	cat $(KIT_MODEL_FILES) \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	grep -q '^module SDFHx1_ASAP7_75t_$*\b' $@.new
	mv $@.new $@

# A netlist runs from X with the cell models and without their timing
NETLIST_SOURCES  = -nospecify $(abspath $(CELL_MODELS) $(MACRO_MODELS))

# ----------------------------------------------------------------------
# Four-state reset simulation of the top
# ----------------------------------------------------------------------

# On the RTL by default. NETLIST names netlist files (the top, or only the
# partition), and a module that they leave out is taken from the RTL.
NETLIST         ?=
RESET_SEEDS     ?= 1 2 3 4
RESET_BUILD      = $(CHECKS_BUILD)/reset
RESET_TB         = tests/reset/genk_gate_reset_check.sv tests/reset/genk_reset_xcheck_tb.sv

ifeq ($(strip $(NETLIST)),)
RESET_DEPS       = $(CHECK_RTL) sim/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)
RESET_SOURCES    = $(abspath $(CHECK_RTL) sim/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS))
else
RESET_DEPS       = $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS)
RESET_SOURCES    = +define+GENK_NETLIST $(NETLIST_SOURCES) $(abspath rtl/common/genk_pkg.sv $(NETLIST)) \
                   $(addprefix -y ,$(abspath rtl/common rtl/top rtl/strip)) +libext+.sv
endif

# One seed's summary: the resets, the reads that gave their reset value,
# and the first errors
define reset_x_summary
	  echo "seed $$seed:"; \
	  grep -E 'resets ' $$log; \
	  echo "$$(grep -c ': read 0x' $$log) reads gave their reset value"; \
	  grep -E 'ERROR|FATAL|RESET X-CHECK' $$log | head -20
endef

check-reset-x: $(RESET_TB) $(RESET_DEPS)
	mkdir -p $(RESET_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(RESET_SOURCES) $(abspath $(RESET_TB)) > $(RESET_BUILD)/sources.f
	for seed in $(RESET_SEEDS); do \
	  log=$(RESET_BUILD)/seed_$$seed.log; \
	  $(POPPY_SIM) --seed $$seed -f $(RESET_BUILD)/sources.f --top genk_reset_xcheck_tb > $$log 2>&1; \
	  status=$$?; \
	  $(reset_x_summary); \
	  grep -q '^RESET X-CHECK PASS' $$log && test $$status -eq 0 || exit 1; \
	done

# The RTL check with a planted fault, in its own copy of the RTL: the
# partition quotas lose their reset. It passes only where every seed
# fails on a read of PART_QUOTA, so a compile error or a crash does not
# count as the fault being seen.
RESET_FAULT_BUILD ?= $(CHECKS_BUILD)/reset_fault
RESET_FAULT_SEEDS ?= 1 2
RESET_FAULT        = tests/faults/part_quota_reset.patch

check-reset-x-fault: $(RESET_TB) $(RESET_FAULT) $(CHECK_RTL) sim/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)
	rm -rf $(RESET_FAULT_BUILD)
	mkdir -p $(RESET_FAULT_BUILD)
	cp --parents $(CHECK_RTL) $(RESET_FAULT_BUILD)
	patch -s -p1 -d $(RESET_FAULT_BUILD) < $(RESET_FAULT)
	printf '%s\n' --timescale 1ns/1ps $(abspath $(addprefix $(RESET_FAULT_BUILD)/,$(CHECK_RTL))) \
	  $(abspath sim/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS) $(RESET_TB)) > $(RESET_FAULT_BUILD)/sources.f
	seen=0; for seed in $(RESET_FAULT_SEEDS); do \
	  log=$(RESET_FAULT_BUILD)/seed_$$seed.log; \
	  $(POPPY_SIM) --seed $$seed -f $(RESET_FAULT_BUILD)/sources.f --top genk_reset_xcheck_tb > $$log 2>&1; \
	  status=$$?; \
	  $(reset_x_summary); \
	  if test $$status -ne 0 && grep -Eq 'read of 0x004[89a-f] returned' $$log \
	     && grep -q 'RESET X-CHECK FAIL: [1-9]' $$log; then \
	    seen=$$((seen + 1)); \
	  fi; \
	done; \
	echo "fault seen by $$seen of $(words $(RESET_FAULT_SEEDS)) seeds"; \
	test $$seen -eq $(words $(RESET_FAULT_SEEDS))

# ----------------------------------------------------------------------
# Register port resets asserted at a reg_clk edge
# ----------------------------------------------------------------------

# The simulator gives every flip-flop the same value of a reset that falls
# at an edge. The elements that a reset pin reaches combinationally are
# therefore found in the elaborated RTL, and the testbench sets each
# combination of their two values itself.
PORT_RESET_BUILD ?= $(CHECKS_BUILD)/port_reset
PORT_RESET_SEED  ?= 1
PORT_RESET_CASES  = 10
PORT_RESET_TB     = tests/port_reset/genk_port_reset_tb.sv
PORT_RESET_MODELS = sim/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)

check-port-reset: $(PORT_RESET_TB) tests/port_reset/reset_fanout.py $(CHECK_RTL) $(PORT_RESET_MODELS)
	mkdir -p $(PORT_RESET_BUILD)
	$(YOSYS) -q -l $(PORT_RESET_BUILD)/elaborate.log \
	  -p "read_verilog -lib $(PORT_RESET_MODELS)" \
	  -p "read_slang --ignore-assertions --top genk_tds $(CHECK_RTL)" \
	  -p "hierarchy -top genk_tds; proc; flatten; connect -set test_mode 1'b0; opt_expr; opt_clean" \
	  -p "write_json $(PORT_RESET_BUILD)/genk_tds.json"
	$(PYTHON) tests/port_reset/reset_fanout.py $(PORT_RESET_BUILD)/genk_tds.json --top genk_tds \
	  --domain reg_clk --reset rst_n --reset reg_rst_n --gate ICGx1_ASAP7_75t_L --acknowledge reg_ack \
	  --include $(PORT_RESET_BUILD)/port_reset_elements.svh --report $(PORT_RESET_BUILD)/elements.rpt
	printf '%s\n' --timescale 1ns/1ps +incdir+$(CURDIR) +incdir+$(abspath $(PORT_RESET_BUILD)) \
	  $(abspath $(CHECK_RTL) $(PORT_RESET_MODELS) $(PORT_RESET_TB)) > $(PORT_RESET_BUILD)/sources.f
	$(POPPY_SIM) --seed $(PORT_RESET_SEED) -f $(PORT_RESET_BUILD)/sources.f --top genk_port_reset_tb \
	  > $(PORT_RESET_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -E '^  |[Ee]rror' $(PORT_RESET_BUILD)/sim.log | head -60; \
	  grep -E '^case |PORT RESET' $(PORT_RESET_BUILD)/sim.log; \
	  test $$status -eq 0 && grep -q '^PORT RESET PASS' $(PORT_RESET_BUILD)/sim.log \
	    && test $$(grep -c '^case ' $(PORT_RESET_BUILD)/sim.log) -eq $(PORT_RESET_CASES)

# ----------------------------------------------------------------------
# Scan shift simulations
# ----------------------------------------------------------------------

# The stitched netlists are those given as STRIP_NETLIST and TOP_NETLIST
# on the command line, or else each flow's final netlist, or else one
# written from its placed layout. The top's netlist holds the partitions as
# instances, so its check also reads the partition's netlist.
STRIP_FINAL     ?= build/genk_strip/final.v
TOP_FINAL       ?= build/genk_tds/final.v
STRIP_DEF       ?= build/genk_strip/placed.def
TOP_DEF         ?= build/genk_tds/placed.def
STRIP_ABSTRACT  ?= build/genk_tds/abstract/genk_strip.lef
SCAN_SEED       ?= 1
SCAN_TB          = tests/scan/genk_sram_write_check.sv tests/scan/genk_scan_shift_tb.sv

given            = $(filter command line environment,$(origin $(1)))
SCAN_STRIP       = $(if $(call given,STRIP_NETLIST),$(STRIP_NETLIST), \
                     $(or $(wildcard $(STRIP_FINAL)),$(CHECKS_BUILD)/netlists/genk_strip.v))
SCAN_TOP         = $(if $(call given,TOP_NETLIST),$(TOP_NETLIST), \
                     $(or $(wildcard $(TOP_FINAL)),$(CHECKS_BUILD)/netlists/genk_tds.v))

KIT_LEF          = $(FLOW_HOME)/platforms/asap7/lef
NETLIST_LEFS     = $(KIT_LEF)/asap7_tech_1x_201209.lef \
                   $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(KIT_LEF)/fakeregfile_128x64.lef \
                   $(KIT_LEF)/fakeram7_256x32.lef

# Netlist of a placed layout
define write_netlist
	mkdir -p $(@D)
	printf 'read_lef %s\n' $(abspath $(2)) > $(@D)/$(1).tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@).new >> $(@D)/$(1).tcl
	$(OPENROAD) -no_init -no_splash -exit $(@D)/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; false)
	mv $@.new $@
endef

$(CHECKS_BUILD)/netlists/genk_strip.v: $(STRIP_DEF)
	$(call write_netlist,genk_strip,$(NETLIST_LEFS))

$(CHECKS_BUILD)/netlists/genk_tds.v: $(TOP_DEF) $(STRIP_ABSTRACT)
	$(call write_netlist,genk_tds,$(NETLIST_LEFS) $(STRIP_ABSTRACT))

# Chains traced, then a random pattern shifted through all eight
# $(1): level, $(2): top module, $(3): netlists, $(4): trace options,
# $(5): defines
define scan_check
	mkdir -p $(CHECKS_BUILD)/scan_$(1)
	$(PYTHON) scripts/scan_chains.py --top $(2) $(4) --include $(CHECKS_BUILD)/scan_$(1)/scan_chains.svh \
	  --report $(CHECKS_BUILD)/scan_$(1)/scan_chains.rpt $(3)
	printf '%s\n' --timescale 1ns/1ps $(5) +incdir+$(abspath $(CHECKS_BUILD)/scan_$(1)) \
	  $(NETLIST_SOURCES) $(abspath $(3) $(SCAN_TB)) > $(CHECKS_BUILD)/scan_$(1)/sources.f
	$(POPPY_SIM) --seed $(SCAN_SEED) -f $(CHECKS_BUILD)/scan_$(1)/sources.f --top genk_scan_shift_tb \
	  > $(CHECKS_BUILD)/scan_$(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^chain|SCAN SHIFT|ERROR|FATAL' $(CHECKS_BUILD)/scan_$(1)/sim.log | head -30; \
	  grep -q '^SCAN SHIFT PASS' $(CHECKS_BUILD)/scan_$(1)/sim.log && test $$status -eq 0
endef

check-scan-strip: $(SCAN_STRIP) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_TB) scripts/scan_chains.py
	$(call scan_check,strip,genk_strip,$(SCAN_STRIP),--end-latch,)

check-scan-top: $(SCAN_TOP) $(SCAN_STRIP) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_TB) scripts/scan_chains.py
	$(call scan_check,top,genk_tds,$(SCAN_TOP) $(SCAN_STRIP),,+define+GENK_SCAN_TOP)

# ----------------------------------------------------------------------
# Register port under random traffic and random resets
# ----------------------------------------------------------------------

# The testbench reads the split elements that check-port-reset writes.
# A seed passes on exit 0, with every case line counted above zero and the
# pass line last. The fault run plants the patch in its own copy of the
# RTL and passes only where every seed reports a transfer failure, so a
# compile error or a crash does not count as the fault being seen.
PORT_RANDOM_BUILD       ?= $(CHECKS_BUILD)/port_random
PORT_RANDOM_FAULT_BUILD ?= $(CHECKS_BUILD)/port_random_fault
PORT_RANDOM_SEEDS       ?= 1 2 3 4
PORT_RANDOM_FAULT_SEEDS ?= 1 2
PORT_RANDOM_TRANSFERS   ?= 3000
PORT_RANDOM_CASES        = 24
PORT_RANDOM_TB           = tests/port_reset/genk_port_random_tb.sv
PORT_RANDOM_FAULT        = tests/faults/port_random_released.patch

# Sources and seeds
# $(1): build folder, $(2): RTL files, $(3): seeds
define port_random_run
	printf '%s\n' --timescale 1ns/1ps +incdir+$(CURDIR) +incdir+$(abspath $(PORT_RESET_BUILD)) \
	  $(abspath $(2) $(PORT_RESET_MODELS) $(PORT_RANDOM_TB)) > $(1)/sources.f
	for seed in $(3); do \
	  $(POPPY_SIM) --build-threads $(CHECK_THREADS) --seed $$seed -f $(1)/sources.f \
	    --top genk_port_random_tb +transfers=$(PORT_RANDOM_TRANSFERS) > $(1)/seed_$$seed.log 2>&1; \
	  echo $$? > $(1)/seed_$$seed.status; \
	done
endef

check-port-random: $(PORT_RANDOM_TB) check-port-reset
	rm -rf $(PORT_RANDOM_BUILD)
	mkdir -p $(PORT_RANDOM_BUILD)
	$(call port_random_run,$(PORT_RANDOM_BUILD),$(CHECK_RTL),$(PORT_RANDOM_SEEDS))
	cd $(PORT_RANDOM_BUILD) && awk -v seeds="$(PORT_RANDOM_SEEDS)" ' \
	  BEGIN { printf "%-50s", "seed"; n = split(seeds, seed, " "); \
	          for (i = 1; i <= n; i++) printf " %6s", seed[i]; print "" } \
	  /^case / { name = substr($$0, 6, 50); if (!(name in count)) order[++rows] = name; \
	             count[name] = count[name] sprintf(" %6s", $$NF) } \
	  END { for (r = 1; r <= rows; r++) printf "%-50s%s\n", order[r], count[order[r]] }' \
	  $(foreach seed,$(PORT_RANDOM_SEEDS),seed_$(seed).log)
	passed=0; for seed in $(PORT_RANDOM_SEEDS); do \
	  log=$(PORT_RANDOM_BUILD)/seed_$$seed.log; \
	  status=$$(cat $(PORT_RANDOM_BUILD)/seed_$$seed.status); \
	  cases=$$(grep -c '^case ' $$log); \
	  zeros=$$(awk '/^case / && $$NF !~ /^[1-9][0-9]*$$/ { n++ } END { print n + 0 }' $$log); \
	  echo "seed $$seed: exit $$status, $$cases case lines, $$zeros at zero, $$(tail -1 $$log)"; \
	  grep -E '^  FAIL|^    |^failure ' $$log | head -30; \
	  if test "$$status" = 0 && test "$$cases" = $(PORT_RANDOM_CASES) && test "$$zeros" = 0 \
	     && grep -qx 'failures: transfer 0, handshake 0, data 0' $$log \
	     && tail -1 $$log | grep -q '^PORT RANDOM PASS: '; then \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "passed by $$passed of $(words $(PORT_RANDOM_SEEDS)) seeds"; \
	test $$passed -eq $(words $(PORT_RANDOM_SEEDS))

check-port-random-fault: $(PORT_RANDOM_TB) $(PORT_RANDOM_FAULT) check-port-reset
	rm -rf $(PORT_RANDOM_FAULT_BUILD)
	mkdir -p $(PORT_RANDOM_FAULT_BUILD)
	cp --parents $(CHECK_RTL) $(PORT_RANDOM_FAULT_BUILD)
	patch -s -p1 -d $(PORT_RANDOM_FAULT_BUILD) < $(PORT_RANDOM_FAULT)
	$(call port_random_run,$(PORT_RANDOM_FAULT_BUILD),$(addprefix $(PORT_RANDOM_FAULT_BUILD)/,$(CHECK_RTL)),$(PORT_RANDOM_FAULT_SEEDS))
	seen=0; for seed in $(PORT_RANDOM_FAULT_SEEDS); do \
	  log=$(PORT_RANDOM_FAULT_BUILD)/seed_$$seed.log; \
	  status=$$(cat $(PORT_RANDOM_FAULT_BUILD)/seed_$$seed.status); \
	  echo "seed $$seed: exit $$status, $$(grep '^failures:' $$log), $$(tail -1 $$log)"; \
	  grep '^failure ' $$log; \
	  if test "$$status" = 1 && grep -Eq '^failures: transfer [1-9]' $$log \
	     && tail -1 $$log | grep -q '^PORT RANDOM FAIL: '; then \
	    seen=$$((seen + 1)); \
	  fi; \
	done; \
	echo "fault seen by $$seen of $(words $(PORT_RANDOM_FAULT_SEEDS)) seeds"; \
	test $$seen -eq $(words $(PORT_RANDOM_FAULT_SEEDS))
