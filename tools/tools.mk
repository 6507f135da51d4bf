# Tools of the flow and how the Makefile calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis runs one Tcl script. A constraint that it can't apply is only a warning
# there (SDC-002), so the stage fails on it afterwards.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_LOG_CHECK = ! grep -n 'SDC-002' 

# Layout stages are OpenROAD Tcl scripts.
PNR_RUN = $(PNR) -exit

# Equivalence of the stitched netlist with the RTL, scan held off
EQUIV_RUN = sh tools/eqcheck.sh

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck.sh

# The equivalence target under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# Procs over the router's own commands, sourced by every layout stage
export LAYOUT_HOOKS := tools/layout_hooks.tcl
TOOL_FILES += tools/layout_hooks.tcl

# Equivalence of two gate netlists, register by register
EQUIV_NETLISTS_RUN = sh tools/eqcheck_netlists.sh
COUNTEREXAMPLE_RUN = python3 tools/equiv_counterexample.py
TOOL_FILES_ECO12 := tools/eqcheck_netlists.sh tools/equiv_counterexample.py
