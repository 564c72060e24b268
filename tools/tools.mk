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
