# ----------------------------------------------------------------------
# tools.mk                     Tool commands for synthesis and layout
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

GATESYN     ?= gatesyn
SYNTH_STRIP  = $(GATESYN) tools/synth_strip.tcl
SYNTH_TOP    = $(GATESYN) tools/synth_top.tcl

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

LAYPNR      ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# The flow's own make runs under bash with pipefail, because its run target
# pipes the tool through tee and would otherwise hide a failed check.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)

# laypnr's own limits for the clock tree builder, in ps: slew at the
# register clock pins, and all skew. Without a bound on skew the builder
# spends skew on timing, which would move the port registers off the
# mean arrival.
PNR_CTS_LIMITS = -max_slew 45 -max_skew 30

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_STRIP  = bash tools/equiv_strip.sh
