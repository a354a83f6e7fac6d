# Tool commands and options, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis
# One script serves both levels. A rule sets it up by SYNTH_* variables.
SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_EFFORT ?= medium

# Layout
# Each stage is an OpenROAD script, run in a session of its own.
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence
# The reference is written from the RTL by the synthesis tool. The checker
# runs on copies of both in a folder of real paths.
EQUIV = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tools/eqcheck.sh
EQUIV_BUDGET ?= 1200

# Simulation
# The project's scripts call the simulator through its front end.
export POPPY
SIM = tools/simulate.sh

# Tools present on the machine
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
