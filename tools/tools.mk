# Tools and their options. Nothing outside tools/ names these programs.

THREADS ?= 4

SYNTH     := gatesyn
PNR       := laypnr
EQUIV     := eqcheck

SYNTH_RUN  = $(SYNTH) tools/synth.tcl
# Every layout stage stops where something is dropped, defaulted or guessed, an SDC name that
# matches nothing among them. The kit's fast XOR and XNOR views lack arcs of the slow ones (STA-1122),
# the end checks time two corners without naming one (STA-1556), the slow and fast libraries hold
# cells of one name, which each scene takes from its own (STA-9719), and the router does not hold
# the technology LEF's density rules, which the sign-off deck checks (DRT-9890). check_setup lists
# endpoints that only a bounded asynchronous input reaches (STA-9764); the flow judges those itself.
# The kit's LEF has no antenna rules, which the repair on routed wires looks for (ANT-9700).
PNR_RUN    = $(PNR) --no-guess --allow STA-1122,STA-1556,STA-9719,STA-9764,DRT-9890,ANT-9700 -exit
PNR_SCRIPT = $(PNR) -exit
# Each layout stage sources this hook; it names the checks that end the run.
PNR_HOOK  := tools/pnr_hook.tcl

EQUIV_JOB  = tools/equiv.sh

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | tail -1)

# Every tool that the flow runs must be on PATH; a missing one fails the build.
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) python3; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@$(SYNTH) --version
	@$(PNR) -version | tail -1
	@$(EQUIV) --version

# SIMULATOR
# sim_run ARGUMENTS, TOP: a four-state run of the sources and plusargs listed in the file ARGUMENTS.
# The kit's cell models are read with their specify blocks off, so cells have no delay.
SIM     := poppy
sim_run  = $(SIM) sim --threads $(THREADS) -nospecify -f $(1) --top $(2)
# SIM_COMPILE takes Verilator's options and a C++ harness, for long two-state runs of a netlist.
SIM_COMPILE = $(SIM) verilate
