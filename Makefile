include tools/tools.mk

THREADS ?= 4
KIT := build/kit/asap7
SYNTH := build/flow/synth
ORFS_WORK := $(CURDIR)/build/flow/orfs
RESULTS := $(ORFS_WORK)/results/asap7/demod/base
REPORTS := build/flow/reports

# sources from design.json, without the memory models, which the Liberty views replace
RTL_FILES ?= $(shell python3 -c 'import json, re; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["files"] if not re.search(r"^\s*module\s+fakeram", open(f).read(), re.M)))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

CELL_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(wildcard $(KIT)/lef/fakeram*.lef)

.PHONY: kit synth floorplan place ci ci-signoff ci-flow equivalence early check-floorplan clean-flow

# run-time kit with the stack cut at M7; the script decides by content whether to rebuild
kit:
	tclsh flow/kit.tcl $(KIT)

# synthesis, cell count by unit, and the die sized from it
synth: $(SYNTH)/demod.v

$(SYNTH)/demod.v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl flow/cell_report.tcl flow/die.tcl | kit
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(KIT) $(SYNTH) constraints/demod.sdc $(THREADS) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	tclsh flow/cell_report.tcl $@ $(CELL_LEFS) > $(SYNTH)/units.txt
	tclsh flow/die.tcl $(SYNTH)/units.txt build/flow/die.mk
	cat $(SYNTH)/units.txt

# the flow reads the netlist as if it had synthesized it
$(RESULTS)/1_2_yosys.v: $(SYNTH)/demod.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@
	cp constraints/demod.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth do-floorplan

place: floorplan
	$(ORFS) do-place
	mkdir -p $(REPORTS)
	cp $(RESULTS)/3_place_timing.rpt $(REPORTS)/place_timing.rpt
	cat $(REPORTS)/place_timing.rpt

# CI: sign-off of the sources, the flow through global placement with its checks, the netlist
# against the RTL, the early sign-off and the floorplan check
ci: ci-signoff ci-flow equivalence early check-floorplan

ci-signoff:
	signoff run signoff/demod.toml --only lock,design,bench

# through global placement, then the flow's own checks on that database
ci-flow: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(KIT) $(ROUTER_RUN) $(THREADS) flow/flow_checks.tcl

# the last netlist of the CI flow against the RTL
equivalence:
	$(EQUIVALENCE_CHECK) $(RESULTS)/3_3_place_gp.v build/flow/equivalence $(THREADS) $(SYNTH)/stages $(RTL_FILES)

early:
	signoff run signoff/demod.toml --early $(RESULTS)/3_3_place_gp.def

check-floorplan:
	DEF=$(RESULTS)/3_3_place_gp.def UNITS=$(SYNTH)/units.txt openroad -exit -no_init -no_splash -threads $(THREADS) checks/floorplan.tcl

clean-flow:
	rm -rf $(ORFS_WORK) $(SYNTH) $(REPORTS) build/flow/die.mk
