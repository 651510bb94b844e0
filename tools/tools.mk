# ----------------------------------------------------------------------
# tools.mk                     Tool commands for synthesis and layout
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

GATESYN     ?= gatesyn
SYNTH_STRIP  = $(GATESYN) tools/synth_strip.tcl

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
