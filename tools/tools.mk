SYNTHESIS := gatesyn
ROUTER := $(shell command -v laypnr)
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis: the script takes the kit, the output folder, the SDC, the thread count and the sources
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# a Tcl script in the router
ROUTER_RUN = $(ROUTER) -exit -no_init -no_splash -threads

# equivalence of a netlist of the flow with the RTL
EQUIVALENCE_CHECK = tools/eqcheck.sh

# wire estimates from the clock tree on: the extraction rules, read by the router's own command
export WIRE_ESTIMATE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/wire_estimate.tcl

# hold repair on the global routes: only the ends that miss the margin, since by default the
# router also pads ends that meet it narrowly
export HOLD_REPAIR_OPTIONS := -hold_missed_only
