include tools/tools.mk

.DELETE_ON_ERROR:

# The speed grade that the flow builds for: 1200 (833 ps on clk_core) or 1060 (943 ps). The
# constraints read it; each sign-off configuration sets its own in its modes.
export GRADE ?= 1200
# Synthesis runs again when the grade changes: the stamp is rewritten only when its content does.
GRADE_STAMP := build/flow/grade.txt
$(shell mkdir -p build/flow; test "$$(cat $(GRADE_STAMP) 2>/dev/null)" = "$(GRADE)" || echo "$(GRADE)" > $(GRADE_STAMP))

THREADS ?= 4
FLOW_THREADS ?= 8
KIT := build/kit/asap7

# The outline that the flow lays the block out on: base (releases 1.0 to 3.1) or compact (release
# 4.0). Both take the one synthesized netlist. flow/outline_NAME.mk holds each outline's figures,
# and each outline's results, reports and views stand in folders of their own.
export OUTLINE ?= base
ifeq ($(filter $(OUTLINE),base compact),)
$(error OUTLINE is base or compact, not '$(OUTLINE)')
endif
PROJECT := $(CURDIR)
include flow/outline_$(OUTLINE).mk

SYNTH := build/flow/synth
ORFS_WORK := $(CURDIR)/build/flow/orfs
RESULTS := $(ORFS_WORK)/results/asap7/demod/$(OUTLINE)
REPORTS := $(OUTLINE_BUILD)/reports
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/demod/$(OUTLINE)
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/demod/$(OUTLINE)
DIE_MK := $(OUTLINE_BUILD)/die.mk

# sources from design.json, without the memory models, which the Liberty views replace
RTL_FILES ?= $(shell python3 -c 'import json, re; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["files"] if not re.search(r"^\s*module\s+fakeram", open(f).read(), re.M)))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(OUTLINE) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

CELL_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(wildcard $(KIT)/lef/fakeram*.lef)

.PHONY: kit synth floorplan place cts grt route finish gds views signoff signoff-timing eco layout-picture hold-report \
  ci ci-checks ci-signoff ci-signoff-1200 ci-signoff-1060 ci-flow ci-dropin ci-spares equivalence equivalence-final \
  early check-floorplan check-floorplan-lengths-fault clean-flow unit

# run-time kit with the stack cut at M7; the script decides by content whether to rebuild
kit:
	tclsh flow/kit.tcl $(KIT)

# synthesis and the cell count by unit
synth: $(SYNTH)/demod.v

$(SYNTH)/demod.v: $(RTL_FILES) $(wildcard constraints/*.sdc) $(GRADE_STAMP) tools/synth.tcl flow/cell_report.tcl | kit
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(KIT) $(SYNTH) constraints/demod.sdc $(THREADS) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	tclsh flow/cell_report.tcl $@ $(CELL_LEFS) > $(SYNTH)/units.txt
	cat $(SYNTH)/units.txt

# the outline's die, from the cell count and the outline's rule
$(DIE_MK): $(SYNTH)/demod.v flow/die.tcl flow/outline_$(OUTLINE).mk
	mkdir -p $(OUTLINE_BUILD)
	tclsh flow/die.tcl $(SYNTH)/units.txt $@ $(OUTLINE) $(or $(OUTLINE_AREA_GOAL),-) $(or $(OUTLINE_UTILIZATION),-)

# the outline's signal pins: the base outline takes release 1.1's table, any other has them
# placed again on each edge in that table's order
PINS_TCL := $(patsubst $(PROJECT)/%,%,$(OUTLINE_PINS))

ifneq ($(PINS_TCL),flow/pins.tcl)
$(PINS_TCL): flow/pins.tcl flow/pins_outline.py $(DIE_MK) | kit
	python3 flow/pins_outline.py flow/pins.tcl $(DIE_MK) $@ $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram7_256x32.lef
endif

# the flow reads the netlist as if it had synthesized it
$(RESULTS)/1_2_yosys.v: $(SYNTH)/demod.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@
	cp constraints/demod.sdc $(RESULTS)/1_2_yosys.sdc

# Each stage runs again when its input database or its own scripts change, and so do all after it.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v flow/config.mk flow/floorplan.tcl $(PINS_TCL) flow/scan_replace.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/floorplan_done.tcl flow/floorplan_start.tcl $(DIE_MK) flow/outline_$(OUTLINE).mk
	$(ORFS) do-1_synth do-floorplan

# The pins stand where release 1.1 has them: flow/pins.tcl is written from its final DEF.
.PHONY: pin-table

pin-table:
	@test -n "$(PIN_DEF)" || { echo "pin-table: set PIN_DEF to the final DEF of release 1.1"; exit 1; }
	python3 flow/pin_table.py $(PIN_DEF) flow/pins.tcl "the final DEF of release 1.1 (commit c20d2e9, layout run 8)"

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/global_place_done.tcl \
    flow/resize_done.tcl flow/place_done.tcl flow/spares.tcl flow/spare_mix.tsv
	$(ORFS) do-place
	mkdir -p $(REPORTS)
	cp $(RESULTS)/3_place_timing.rpt $(REPORTS)/place_timing.rpt
	cat $(REPORTS)/place_timing.rpt

# clock trees, with the memories on a branch of their own
SDC_FILES := $(wildcard constraints/*.sdc)

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/cts_done.tcl flow/memory_clock.tcl flow/scan_leaf_order.tcl \
    flow/timing_summary.tcl $(SDC_FILES)
	$(ORFS) do-cts
	mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/memory_clock.rpt $(ORFS_REPORTS)/timing_4_cts.rpt $(REPORTS)/
	cat $(REPORTS)/memory_clock.rpt

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/global_route_done.tcl flow/timing_summary.tcl
	$(ORFS) do-5_1_grt
	cp $(ORFS_REPORTS)/timing_5_1_grt.rpt $(REPORTS)/
	tclsh flow/congestion.tcl $(ORFS_LOGS)/5_1_grt.log > $(REPORTS)/congestion.rpt; status=$$?; \
	cat $(REPORTS)/congestion.rpt; exit $$status

# detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/route_done.tcl flow/route_hold.tcl flow/fill_done.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final netlist and DEF, and the flow's own reports
finish: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb flow/final_done.tcl flow/memory_clock.tcl flow/timing_summary.tcl
	$(ORFS) do-finish
	cp $(ORFS_REPORTS)/memory_clock_routed.rpt $(ORFS_REPORTS)/timing_6_final.rpt $(REPORTS)/
	cat $(REPORTS)/timing_6_final.rpt

# The merge writes block pins on the pin datatype alone; they are copied onto the drawn metal.
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds_pins.py
	$(ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(KIT)/KLayout/asap7.lyt $(RESULTS)/6_1_merged.gds $@

# picture of the final layout: cells by unit, memories, pins, and the core from the floorplan
layout-picture: $(RESULTS)/6_final.def flow/layout_picture.py
	DEF=$(RESULTS)/6_final.def IMAGE=$(LAYOUT_PICTURE) KIT=$(KIT) \
	  CORE_AREA="$$(sed -n 's/^export CORE_AREA = //p' $(DIE_MK))" \
	  $(PYTHON_EXE) flow/layout_picture.py
	ls -l $(LAYOUT_PICTURE)

# ECO: the last timing misses repaired on the routed database, timed with the sign-off run's
# parasitics, then the final report and the GDS as a variant of their own. Used only where the
# sign-off run fails on timing; 'make signoff VARIANT=eco' judges it.
ECO_RESULTS := $(ORFS_WORK)/results/asap7/demod/eco

eco: $(RESULTS)/6_final.gds flow/eco.tcl
	test -f build/signoff/demod/parasitics/SS.spef || { echo "eco: no sign-off parasitics; run make signoff first"; exit 1; }
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	SOURCE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS) PARASITICS=build/signoff/demod/parasitics \
	  $(ROUTER_RUN) $(FLOW_THREADS) flow/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(KIT)/KLayout/asap7.lyt $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

# hand-off views: GDS, abstract, netlist, SDC by mode, and Liberty and SPEF by corner
VIEWS := $(OUTLINE_BUILD)/views

# views of the layout in folder $(1), written to folder $(2)
define write-views
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/demod.gds
	cp $(1)/6_final.v $(2)/demod.v
	for grade in 1200 1060; do for mode in func shift; do \
	  GRADE=$$grade MODE=$$mode RESULTS_DIR=$(1) VIEWS_DIR=$(2) $(ROUTER_RUN) $(THREADS) flow/views.tcl \
	    > $(2)/$${mode}_$$grade.log 2>&1 || { tail -20 $(2)/$${mode}_$$grade.log; exit 1; }; \
	done; done
	for corner in SS TT FF; do \
	  CORNER=$$corner RESULTS_DIR=$(1) VIEWS_DIR=$(2) $(ROUTER_RUN) $(THREADS) flow/views.tcl \
	    > $(2)/$$corner.log 2>&1 || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	ls -l $(2)
endef

views: $(RESULTS)/6_final.gds flow/views.tcl
	$(call write-views,$(RESULTS),$(VIEWS))

# Read-back of the hand-off views, each in a session of its own, against the routed database and
# the sign-off run's timing (func mode), then the scan chains traced on the routed database.
READBACK ?= $(OUTLINE_BUILD)/readback
READBACK_RUN ?= $(ROUTER_RUN) $(THREADS)
SIGNOFF_TIMING ?= build/signoff/$(SIGNOFF_1200)/timing
READBACK_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
READBACK_FAULTS := $(READBACK)/faults
SCAN_TABLE ?= $(SCAN_TABLE_OUTLINE)
SPARE_TABLE ?= $(SPARE_TABLE_OUTLINE)

.PHONY: readback readback-lef readback-lib readback-gds readback-sdc scan-chains readback-faults

readback: readback-lef readback-lib readback-gds readback-sdc scan-chains

readback-lef: kit
	mkdir -p $(READBACK)
	KIT=$(KIT) LEF=$(VIEWS)/demod.lef DEF=$(RESULTS)/6_final.def OUT=$(READBACK) \
	  $(READBACK_RUN) flow/readback_lef.tcl > $(READBACK)/lef.log 2>&1; status=$$?; \
	  sed -n '/^macro demod/,$$p' $(READBACK)/lef.log; test $$status -eq 0 || { tail -5 $(READBACK)/lef.log; exit 1; }

readback-lib: kit
	mkdir -p $(READBACK)
	for corner in SS TT FF; do \
	  CORNER=$$corner KIT=$(KIT) LIB=$(VIEWS)/demod_$$corner.lib REFERENCE=$(SIGNOFF_TIMING)/func/$$corner/sta.tsv \
	    OUT=$(READBACK) $(READBACK_RUN) flow/readback_lib.tcl > $(READBACK)/lib_$$corner.log 2>&1 \
	    || { tail -5 $(READBACK)/lib_$$corner.log; exit 1; }; \
	  tail -1 $(READBACK)/lib_$$corner.log; \
	done
	python3 flow/readback_compare.py $(READBACK) $(SIGNOFF_TIMING) SS TT FF

readback-gds:
	mkdir -p $(READBACK)
	$(PYTHON_EXE) flow/readback_gds.py $(VIEWS)/demod.gds $(READBACK_LAYERS) $(RESULTS)/6_final.def $(READBACK)/gds.rpt

readback-sdc: kit
	mkdir -p $(READBACK)
	for grade in 1200 1060; do for mode in func shift; do \
	  GRADE=$$grade KIT=$(KIT) NETLIST=$(VIEWS)/demod.v SDC=$(VIEWS)/demod_$${mode}_$$grade.sdc OUT=$(READBACK) \
	    $(READBACK_RUN) flow/readback_sdc.tcl > $(READBACK)/sdc_$${mode}_$$grade.log 2>&1; status=$$?; \
	  grep -E '^(demod_|FAIL|readback)' $(READBACK)/sdc_$${mode}_$$grade.log; \
	  test $$status -eq 0 || { tail -5 $(READBACK)/sdc_$${mode}_$$grade.log; exit 1; }; \
	done; done

# The tables in the integration notes are written from the traced chains, the placed spares and,
# for an outline other than the base, the pins: commit the outline's tables in doc/.
scan-chains:
	mkdir -p $(READBACK)
	ODB=$(RESULTS)/6_final.odb STITCH=$(RESULTS)/scan_chains.txt CHAINS=$(VIEWS)/demod_scan_chains.txt \
	  $(READBACK_RUN) flow/scan_chains.tcl > $(READBACK)/scan_chains.log 2>&1; status=$$?; \
	  grep -E '^(chain|FAIL|scan chains)' $(READBACK)/scan_chains.log; \
	  test $$status -eq 0 || { tail -3 $(READBACK)/scan_chains.log; exit 1; }
	python3 flow/scan_chain_table.py $(VIEWS)/demod_scan_chains.txt $(SCAN_TABLE)
	python3 flow/spare_table.py $(RESULTS)/6_final.def $(RESULTS)/scan_chains.txt flow/spare_mix.tsv $(SPARE_TABLE)
	$(if $(PIN_TABLE_OUTLINE),python3 flow/pin_doc.py $(RESULTS)/6_final.def $(PIN_TABLE_OUTLINE) \
	  "Pins of the $(OUTLINE) outline" "the final DEF of the $(OUTLINE) outline (make scan-chains OUTLINE=$(OUTLINE))")

# each read-back on a bad input made from the views, which it must fail
readback-faults: kit
	rm -rf $(READBACK_FAULTS)
	$(PYTHON_EXE) tests/cases/readback_faults/damage.py $(VIEWS) $(RESULTS)/scan_chains.txt $(READBACK_FAULTS)
	checks/expect_fail.sh $(READBACK_FAULTS)/lef.log "FAIL signal pin clk_core is not on an edge" \
	  env KIT=$(KIT) LEF=$(READBACK_FAULTS)/off_edge.lef DEF=$(RESULTS)/6_final.def OUT=$(READBACK_FAULTS)/lef \
	  $(READBACK_RUN) flow/readback_lef.tcl
	checks/expect_fail.sh $(READBACK_FAULTS)/lib.log "readback lib SS: FAIL cannot read" \
	  env CORNER=SS KIT=$(KIT) LIB=$(READBACK_FAULTS)/demod_SS.lib REFERENCE=$(SIGNOFF_TIMING)/func/SS/sta.tsv \
	  OUT=$(READBACK_FAULTS)/lib $(READBACK_RUN) flow/readback_lib.tcl
	checks/expect_fail.sh $(READBACK_FAULTS)/gds.log "FAIL 1 shapes on M8 (80/0), above M7" \
	  $(PYTHON_EXE) flow/readback_gds.py $(READBACK_FAULTS)/above_m7.gds $(READBACK_LAYERS) $(RESULTS)/6_final.def \
	  $(READBACK_FAULTS)/gds.rpt
	checks/expect_fail.sh $(READBACK_FAULTS)/sdc.log "FAIL needs a project file or helper" \
	  env KIT=$(KIT) NETLIST=$(VIEWS)/demod.v SDC=$(READBACK_FAULTS)/project.sdc OUT=$(READBACK_FAULTS)/sdc \
	  $(READBACK_RUN) flow/readback_sdc.tcl
	checks/expect_fail.sh $(READBACK_FAULTS)/scan.log "FAIL chain 4: differs from the stitch report at flop 0" \
	  env ODB=$(RESULTS)/6_final.odb STITCH=$(READBACK_FAULTS)/scan_chains.txt CHAINS=$(READBACK_FAULTS)/chains.txt \
	  $(READBACK_RUN) flow/scan_chains.tcl

# toggle coverage of the design under test over the testbench's runs, and the report on a run
# folder with one coverage file missing, which it must fail
TOGGLES := build/coverage

.PHONY: coverage-toggles coverage-toggles-faults

coverage-toggles:
	python3 checks/toggle_coverage.py run design.json $(TOGGLES) --threads $(THREADS)
	python3 checks/toggle_coverage.py report design.json $(TOGGLES)/runs $(TOGGLES)/toggles.txt


coverage-toggles-faults:
	rm -rf $(TOGGLES)/faults && mkdir -p $(TOGGLES)/faults/runs
	cp $(TOGGLES)/runs/*.dat $(TOGGLES)/faults/runs/
	rm $(TOGGLES)/faults/runs/test=ramps.dat
	checks/expect_fail.sh $(TOGGLES)/faults/missing.log "FAIL no coverage file" \
	  python3 checks/toggle_coverage.py report design.json $(TOGGLES)/faults/runs $(TOGGLES)/faults/toggles.txt

# CI runs in three streams side by side, each on THREADS threads (make -j3 ci): the sign-off
# command's function checks at 1.2 GHz, the same at 1.06 GHz, and the rest in order. The rest is
# the flow through global placement with its checks, the netlist against the RTL, the early
# sign-off, the floorplan, scan and drop-in checks on the placed design, the spare check after
# legalization, the gate enables, the unit testbenches, toggle coverage, the register port
# testbench with its bad inputs, the timing study's grouping on bad inputs, the locked reset_core
# case, the power-up runs, the cases of closely following frames and the sub-cycle reset pulses,
# each check with its bad input. ci-fix, the register port testbench on release 2.1's port, is left
# out: the layout no longer needs that metal-only fix, and ci-fix runs at commit 24d7107.
CI_CHECKS := ci-flow equivalence early check-floorplan check-floorplan-lengths-fault check-floorplan-faults ci-dropin \
  ci-spares ci-compact check-gate-enables unit coverage-toggles regport regport-faults timing-study-faults reset-core \
  reset-core-faults power-up power-up-faults frames frames-faults reset-pulse reset-pulse-faults check-scan-enable \
  check-scan-enable-faults

ci: ci-signoff-1200 ci-signoff-1060 ci-checks

ci-checks: kit
	$(MAKE) --no-print-directory -j1 $(CI_CHECKS)

# the fix's patched sources, and its register port testbench on them and on the release's sources
# The register port testbench, which holds reg_rdata at 0 while reg_ack is low (release 2.2's fix,
# joined to the sources in release 3.0), must fail on the register port of release 2.1: the fix's
# RTL patch taken back out of a copy of the sources.
REGPORT_RELEASE := build/regport/release_2_1

ci-fix:
	rm -rf $(REGPORT_RELEASE) && mkdir -p $(REGPORT_RELEASE)
	cp -r rtl $(REGPORT_RELEASE)/rtl
	cd $(REGPORT_RELEASE) && patch -s -R -p1 < $(CURDIR)/eco/read_clear/3_reg_port.patch
	! grep -q read_clear $(REGPORT_RELEASE)/rtl/reg_port.sv
	checks/expect_fail.sh $(REGPORT_RELEASE)/regport.log "while reg_ack is low" \
	  $(MAKE) --no-print-directory regport REGPORT_RTL=$(REGPORT_RELEASE)/rtl REGPORT_WORK=$(REGPORT_RELEASE)/unit

# die, pins, supply pins and memories are all fixed by the end of placement
ci-dropin:
	python3 checks/dropin.py $(RESULTS)/3_3_place_gp.def $(DROPIN_TABLE) --design design.json

# the compact outline through global placement, with the same checks, the pin order of release 1.1
# in place of the drop-in check, the early sign-off and the equivalence of its netlist
.PHONY: ci-compact ci-pin-order

ci-compact: kit
	$(MAKE) --no-print-directory -j1 OUTLINE=compact ci-flow equivalence early check-floorplan check-floorplan-faults \
	  ci-pin-order ci-spares

ci-pin-order:
	$(MAKE) --no-print-directory check-pin-order check-pin-order-faults PIN_ORDER_DEF=$(RESULTS)/3_3_place_gp.def

# unit testbenches of the FFT, the combiner and the pilot unit against the model, and of the
# frame fields against the rule that a write never splits a frame
unit:
	mkdir -p build
	python3 tests/unit/fft_unit.py --threads $(THREADS) > build/unit_fft.log 2>&1 \
	  || { tail -20 build/unit_fft.log; exit 1; }
	python3 tests/unit/combiner_unit.py --threads $(THREADS) > build/unit_combiner.log 2>&1 \
	  || { tail -20 build/unit_combiner.log; exit 1; }
	python3 tests/unit/pilot_unit.py --threads $(THREADS) > build/unit_pilot.log 2>&1 \
	  || { tail -20 build/unit_pilot.log; exit 1; }
	python3 tests/unit/branch_unit.py --threads $(THREADS) > build/unit_branch.log 2>&1 \
	  || { tail -20 build/unit_branch.log; exit 1; }
	tail -n 1 build/unit_fft.log build/unit_combiner.log build/unit_pilot.log build/unit_branch.log

# the frame field test on two framers that latch ENABLE one cycle off the accept, which it must fail
UNIT_FAULTS := build/unit_faults

.PHONY: unit-faults

unit-faults:
	rm -rf $(UNIT_FAULTS) && mkdir -p $(UNIT_FAULTS)/late $(UNIT_FAULTS)/early
	cp -r rtl $(UNIT_FAULTS)/late/rtl
	perl -0pi -e 's/\n\s*frame_enable <= field_enable;//; s/\nendmodule/\n  logic late_accept;\n  always_ff \@(posedge clk) late_accept <= accept;\n  always_ff \@(posedge clk) if (late_accept) frame_enable <= field_enable;\nendmodule/' \
	  $(UNIT_FAULTS)/late/rtl/framer.sv
	grep -q 'if (late_accept) frame_enable <= field_enable' $(UNIT_FAULTS)/late/rtl/framer.sv
	checks/expect_fail.sh $(UNIT_FAULTS)/late/branch.log "BRANCH UNIT FAIL" \
	  python3 tests/unit/branch_unit.py --rtl $(UNIT_FAULTS)/late/rtl --work $(UNIT_FAULTS)/late --threads $(THREADS)
	cp -r rtl $(UNIT_FAULTS)/early/rtl
	perl -0pi -e 's/frame_enable <= field_enable;/frame_enable <= enable_before;/; s/\nendmodule/\n  logic [3:0] enable_before;\n  always_ff \@(posedge clk) enable_before <= field_enable;\nendmodule/' \
	  $(UNIT_FAULTS)/early/rtl/framer.sv
	grep -q 'frame_enable <= enable_before' $(UNIT_FAULTS)/early/rtl/framer.sv
	checks/expect_fail.sh $(UNIT_FAULTS)/early/branch.log "BRANCH UNIT FAIL" \
	  python3 tests/unit/branch_unit.py --rtl $(UNIT_FAULTS)/early/rtl --work $(UNIT_FAULTS)/early --threads $(THREADS)

ci-signoff: ci-signoff-1200 ci-signoff-1060

ci-signoff-1200: kit
	signoff run signoff/demod_1200.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_1200

ci-signoff-1060: kit
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

# through global placement, then the flow's own checks on that database
ci-flow: FLOW_THREADS = $(THREADS)
ci-flow: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(KIT) $(ROUTER_RUN) $(THREADS) flow/flow_checks.tcl

# the spare islands once legalized, since globally placed cells still lie on the memories
ci-spares: FLOW_THREADS = $(THREADS)
ci-spares: ci-flow
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(RESULTS)/3_place.def

# the last netlist of the CI flow against the RTL
equivalence:
	$(EQUIVALENCE_CHECK) $(RESULTS)/3_3_place_gp.v $(OUTLINE_BUILD)/equivalence $(THREADS) $(SYNTH)/stages $(RTL_FILES)

# The final netlist against the RTL. The sign-off's own check proves most compare points and runs
# the rest on random cycles; this one proves them all.
equivalence-final: $(RESULTS)/6_final.def
	$(EQUIVALENCE_CHECK) $(RESULTS)/6_final.v $(OUTLINE_BUILD)/equivalence_final $(THREADS) $(SYNTH)/stages $(RTL_FILES)

early:
	signoff run signoff/$(SIGNOFF_1060).toml --early $(RESULTS)/3_3_place_gp.def

FLOORPLAN_DEF ?= $(RESULTS)/3_3_place_gp.def

FLOORPLAN_UNITS ?= $(SYNTH)/units.txt
CHAIN_SPREAD ?= 1
# the outline's chain lengths, which the leaf order keeps; empty for an ECO that adds flops
CHAIN_LENGTHS ?= $(CHAIN_LENGTHS_OUTLINE)

check-floorplan:
	DEF=$(FLOORPLAN_DEF) UNITS=$(FLOORPLAN_UNITS) CHAIN_SPREAD=$(CHAIN_SPREAD) CHAIN_LENGTHS="$(CHAIN_LENGTHS)" \
	  OUTLINE_DIE="$(OUTLINE_DIE)" FROZEN_AREA=$$(sed -n 's/^set frozen_area //p' flow/die.tcl) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) checks/floorplan.tcl

# the same check against lengths that differ from the chains' by one flop, which it must fail
check-floorplan-lengths-fault:
	mkdir -p build/checks
	checks/expect_fail.sh build/checks/floorplan_lengths.log "FAIL  chains of" \
	  $(MAKE) --no-print-directory check-floorplan CHAIN_LENGTHS="$(wordlist 1,9,$(CHAIN_LENGTHS)) 1810 $(wordlist 11,12,$(CHAIN_LENGTHS))"

# sign-off: the whole flow from the RTL, the sign-off command in every mode and corner, and the
# project's own checks. Only one such run goes at a time.
-include checks/checks.mk
include checks/scan_enable.mk
include tests/regport/regport.mk
include tests/reset_pulse/reset_pulse.mk
include tests/reset_core/reset_core.mk
include tests/power_up/power_up.mk
include tests/frames/frames.mk

# After a change that moves the main figures, run with SIGNOFF_ARGS=--record and keep runs/signoff.csv.
VARIANT ?= $(OUTLINE)
SIGNOFF_ARGS ?=

# Both outlines, each built to GDS and signed off at both grades, with the own checks on its layout.
# Each step runs even after one fails, and the target fails at the end if any did.
.PHONY: signoff-outline
SIGNOFF_FAILED := build/signoff/failed

signoff:
	mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-outline OUTLINE=base || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-outline OUTLINE=compact || touch $(SIGNOFF_FAILED)
	test ! -f $(SIGNOFF_FAILED)

# One outline (OUTLINE=base or compact): its views, the sign-off command at both grades, and the
# own checks on its layout. The sign-off commands stand on lines of their own, so that make -n
# only lists them.
OUTLINE_FAILED = $(OUTLINE_BUILD)/signoff_failed

signoff-outline: views
	mkdir -p build/signoff && rm -f $(OUTLINE_FAILED)
	signoff run signoff/$(SIGNOFF_1200).toml -D variant=$(VARIANT) $(SIGNOFF_ARGS) || touch $(OUTLINE_FAILED)
	signoff run signoff/$(SIGNOFF_1060).toml -D variant=$(VARIANT) $(SIGNOFF_ARGS) || touch $(OUTLINE_FAILED)
	$(MAKE) --no-print-directory -k check-floorplan checks hold-report readback equivalence-final \
	  CHECK_LAYOUT="$(OUTLINE) outline, variant $(VARIANT)" CHECK_RESULTS=$(ORFS_WORK)/results/asap7/demod/$(VARIANT) \
	  CHECK_NETLIST=$(ORFS_WORK)/results/asap7/demod/$(VARIANT)/6_final.v \
	  CHECK_GDS=$(ORFS_WORK)/results/asap7/demod/$(VARIANT)/6_final.gds || touch $(OUTLINE_FAILED)
	test ! -f $(OUTLINE_FAILED)

# A metal-only fix on the release layout, named by SIGNOFF_FIX with its own configuration
# signoff/demod_NAME.toml. Release 2.2's fix read_clear is joined to the sources from release 3.0
# on, so its patches no longer apply here; commit 6a8000c builds it.
# The fix's steps: the patched sources synthesized and compared, the ECO
# stage, the sign-off command with the fix's configuration, and the own checks on the fix's layout,
# design and sources.
SIGNOFF_FIX ?=

signoff-fix:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory eco-difference eco-spares fix-views ECO_NAME=$(SIGNOFF_FIX)
	signoff run signoff/demod_$(SIGNOFF_FIX).toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k fix-checks ECO_NAME=$(SIGNOFF_FIX) || touch $(SIGNOFF_FAILED)
	test ! -f $(SIGNOFF_FAILED)

# Functional ECO on the routed database: the patches in eco/NAME apply to a copy of the sources,
# never to the checkout. The copy is synthesized as the release was, compared with the release's
# netlist by function, and the copied logic is placed and routed into the release's layout as the
# variant NAME. Give the name on make's command line: make eco-apply ECO_NAME=NAME.
ECO_NAME ?=
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RESULTS_DIR := $(ORFS_WORK)/results/asap7/demod/$(ECO_NAME)
ECO_LOGS_DIR := $(ORFS_WORK)/logs/asap7/demod/$(ECO_NAME)
ECO_REPORTS_DIR := $(ORFS_WORK)/reports/asap7/demod/$(ECO_NAME)

.PHONY: eco-source eco-synth eco-difference eco-apply eco-frozen-table eco-name

eco-name:
	@test -n "$(ECO_NAME)" && test -d eco/$(ECO_NAME) || { echo "eco: give ECO_NAME, a folder of patches under eco/"; exit 1; }

# the copy with the patches applied; every committed case must come out of the patched model unchanged
eco-source: eco-name
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests doc design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --check $$(ls tests/cases | grep -v -e '\.' -e _faults$$)
	python3 eco/patch_source.py $(ECO_SOURCE) $(ECO_DIR)/design.json

# the patched copy synthesized as the release was, with its script, constraints and settings
ECO_SYNTH := $(ECO_DIR)/synth
DESIGN_FILES = python3 -c 'import json, re, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(f for f in d["files"] if not re.search(r"^\s*module\s+fakeram", open(f).read(), re.M)))'

eco-synth: eco-source | kit
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	files="$$($(DESIGN_FILES) $(ECO_DIR)/design.json)" && test -n "$$files" && \
	$(SYNTHESIZE) $(KIT) $(ECO_SYNTH) constraints/demod.sdc $(THREADS) $$files > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	tclsh flow/cell_report.tcl $(ECO_SYNTH)/demod.v $(CELL_LEFS) > $(ECO_SYNTH)/units.txt

# Registers added, removed and changed between the release's netlist and the patched one, the gates
# to copy and those that then drive nothing: the goals of the ECO. Logic is compared by function,
# since synthesis of the patched sources also restructures unchanged logic.
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT RVT,\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

eco-difference: eco-synth
	test -f $(SYNTH)/demod.v || { echo "eco-difference: no release netlist; run make synth first"; exit 1; }
	python3 eco/difference.py $(SYNTH)/demod.v $(ECO_SYNTH)/demod.v --lef $(CELL_LEFS) --liberty $(ECO_LIBERTY) \
	  --report $(ECO_DIR)/difference.txt --edits $(ECO_DIR)/edits.tcl

# The copied logic placed with every other cell held, the changed nets routed, the whole block
# repaired at both corners, then fill, the final report and the GDS as the variant ECO_NAME.
eco-apply: eco-difference flow/eco_patch.tcl
	test -f $(RESULTS)/6_final.gds || { echo "eco-apply: no release layout; run make gds first"; exit 1; }
	rm -rf $(ECO_RESULTS_DIR) $(ECO_LOGS_DIR) $(ECO_REPORTS_DIR)
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_LOGS_DIR) $(ECO_REPORTS_DIR)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS_DIR)/
	SOURCE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) \
	  EDITS=$(ECO_DIR)/edits.tcl PLATFORM_DIR=$(CURDIR)/$(KIT) \
	  $(ROUTER_RUN) $(FLOW_THREADS) flow/eco_patch.tcl > $(ECO_LOGS_DIR)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS_DIR)/eco_patch.log; exit 1; }
	grep '^eco' $(ECO_LOGS_DIR)/eco_patch.log
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(KIT)/KLayout/asap7.lyt $(ECO_RESULTS_DIR)/6_1_merged.gds \
	  $(ECO_RESULTS_DIR)/6_final.gds

# Metal-only fix on the routed database: the map moves pins onto spares, a scratch session routes
# the changed nets with every other wire held, their wiring is spliced into the patched database,
# and the final report and the GDS follow as the variant ECO_NAME. Nothing is placed or resized.
ECO_MAP = eco/$(ECO_NAME)/map.tsv
ECO_TOP_LAYER ?= M4
ECO_STEP = $(ROUTER_RUN) $(FLOW_THREADS)

.PHONY: eco-map eco-map-check eco-spares

eco-map: eco-name
	python3 eco/map_table.py eco/$(ECO_NAME)/edits.tsv $(RESULTS)/6_final.def $(ECO_MAP) --lef $(CELL_LEFS)

# the committed map against one written anew from the routed release
eco-map-check: eco-name
	mkdir -p $(ECO_DIR)
	python3 eco/map_table.py eco/$(ECO_NAME)/edits.tsv $(RESULTS)/6_final.def $(ECO_DIR)/map.tsv --lef $(CELL_LEFS)
	diff $(ECO_MAP) $(ECO_DIR)/map.tsv

eco-spares: eco-map-check flow/eco_map.tcl flow/eco_route.tcl flow/eco_wires.py flow/eco_splice.tcl
	test -f $(RESULTS)/6_final.gds || { echo "eco-spares: no release layout; run make gds first"; exit 1; }
	rm -rf $(ECO_RESULTS_DIR) $(ECO_LOGS_DIR) $(ECO_REPORTS_DIR)
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_LOGS_DIR) $(ECO_REPORTS_DIR)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS_DIR)/
	set -e; export SOURCE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) \
	  ECO_MAP=$(ECO_MAP) ECO_TOP_LAYER=$(ECO_TOP_LAYER); \
	for step in map route; do \
	  $(ECO_STEP) flow/eco_$$step.tcl > $(ECO_LOGS_DIR)/eco_$$step.log 2>&1 || { tail -20 $(ECO_LOGS_DIR)/eco_$$step.log; exit 1; }; \
	  grep '^eco' $(ECO_LOGS_DIR)/eco_$$step.log; \
	done; \
	python3 flow/eco_wires.py $(ECO_RESULTS_DIR)/eco_2_route.def $(ECO_MAP) $(ECO_RESULTS_DIR)/eco_wires.tcl; \
	$(ECO_STEP) flow/eco_splice.tcl > $(ECO_LOGS_DIR)/eco_splice.log 2>&1 || { tail -20 $(ECO_LOGS_DIR)/eco_splice.log; exit 1; }; \
	grep '^eco' $(ECO_LOGS_DIR)/eco_splice.log
	cp $(ECO_RESULTS_DIR)/eco_3_splice.odb $(ECO_RESULTS_DIR)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(KIT)/KLayout/asap7.lyt $(ECO_RESULTS_DIR)/6_1_merged.gds \
	  $(ECO_RESULTS_DIR)/6_final.gds

# the ECO stage's own checks on bad inputs, which they must fail: a map row that names the wrong net,
# spliced wiring that shorts a changed net to the read bank's clock, and wiring beside the access
# gate's clock inside its rule's spacing
ECO_FAULTS = $(ECO_DIR)/faults

.PHONY: eco-faults

eco-faults: eco-name
	test -f $(ECO_RESULTS_DIR)/eco_wires.tcl || { echo "eco-faults: no ECO stage results; run make eco-spares first"; exit 1; }
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)/beside
	python3 tests/cases/eco_faults/damage.py $(ECO_MAP) $(ECO_RESULTS_DIR)/eco_wires.tcl $(RESULTS)/6_final.def $(ECO_FAULTS)
	checks/expect_fail.sh $(ECO_FAULTS)/map.log "is on" \
	  env SOURCE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_FAULTS) ECO_MAP=$(ECO_FAULTS)/map.tsv $(ECO_STEP) flow/eco_map.tcl
	checks/expect_fail.sh $(ECO_FAULTS)/splice.log "eco splice: the router's check finds" \
	  env RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_FAULTS) ECO_MAP=$(ECO_MAP) ECO_WIRES=$(ECO_FAULTS)/short.tcl \
	  $(ECO_STEP) flow/eco_splice.tcl
	checks/expect_fail.sh $(ECO_FAULTS)/windows.log "drc windows: FAIL no window" \
	  $(PYTHON_EXE) flow/drc_windows.py $(ECO_FAULTS)/beside $(ECO_REPORTS_DIR)/mask_layers.rpt
	checks/expect_fail.sh $(ECO_FAULTS)/beside.log "within 36 of u_regport._076_" \
	  env RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_FAULTS)/beside ECO_MAP=$(ECO_MAP) ECO_WIRES=$(ECO_FAULTS)/beside.tcl \
	  $(ECO_STEP) flow/eco_splice.tcl

# The own checks on a fix's layout, its design description and its patched sources, with the scan
# chains and floorplan of the release, which the fix keeps. The equivalence proof takes the fix's
# netlist against the patched RTL from the fix's synthesis.
FIX_CHECKS = CHECK_LAYOUT="fix $(ECO_NAME)" CHECK_RESULTS=$(ECO_RESULTS_DIR) CHECK_DESIGN=$(ECO_DIR)/design.json \
  CHECK_NETLIST=$(ECO_RESULTS_DIR)/6_final.v CHECK_GDS=$(ECO_RESULTS_DIR)/6_final.gds \
  CHECK_CHAINS=$(RESULTS)/scan_chains.txt CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.def \
  SPARES_DEF=$(ECO_RESULTS_DIR)/6_final.def SPARES_MAP=$(ECO_MAP) \
  MASK_BASE_GDS=$(RESULTS)/6_final.gds MASK_GDS=$(ECO_RESULTS_DIR)/6_final.gds MASK_REPORT=$(ECO_REPORTS_DIR)/mask_layers.rpt

.PHONY: fix-checks fix-equivalence fix-spare-table fix-regport fix-regport-faults fix-clock-report fix-paths fix-drc-windows fix-drc-draws fix-views fix-picture signoff-fix

fix-checks: eco-name
	$(MAKE) --no-print-directory -k checks check-mask-layers fix-drc-windows fix-equivalence fix-spare-table fix-regport fix-clock-report \
	  fix-paths $(FIX_CHECKS)

fix-equivalence: eco-name
	@echo "fix-equivalence, fix $(ECO_NAME): $(ECO_RESULTS_DIR)/6_final.v against the sources of $(ECO_DIR)/design.json"
	files="$$($(DESIGN_FILES) $(ECO_DIR)/design.json)" && test -n "$$files" && \
	$(EQUIVALENCE_CHECK) $(ECO_RESULTS_DIR)/6_final.v $(ECO_DIR)/equivalence_final $(THREADS) $(ECO_SYNTH)/stages $$files

# clk_reg at the read gate and the read bank, release and fix side by side at each corner
fix-clock-report: eco-name
	mkdir -p $(ECO_REPORTS_DIR)
	for corner in SS TT FF; do \
	  for layout in $(RESULTS) $(ECO_RESULTS_DIR); do \
	    CORNER=$$corner ODB=$$layout/6_final.odb SPEF=$$layout/6_final.spef $(ROUTER_RUN) $(THREADS) flow/read_clock.tcl \
	      > $(ECO_REPORTS_DIR)/read_clock.log 2>&1 || { tail -5 $(ECO_REPORTS_DIR)/read_clock.log; exit 1; }; \
	    sed -n "s|^read_clock |$$(basename $$layout) |p" $(ECO_REPORTS_DIR)/read_clock.log; \
	  done; \
	done > $(ECO_REPORTS_DIR)/read_clock.rpt
	cat $(ECO_REPORTS_DIR)/read_clock.rpt

# picture of the fix's wiring against the release's: commit doc/fix_NAME.png
fix-picture: eco-name
	$(PYTHON_EXE) flow/fix_picture.py $(RESULTS)/6_final.gds $(ECO_RESULTS_DIR)/6_final.gds $(ECO_RESULTS_DIR)/6_final.def \
	  $(ECO_MAP) $(ECO_REPORTS_DIR)/mask_layers.rpt doc/fix_$(ECO_NAME).png --lef $(CELL_LEFS)

# hand-off views of the fix's layout
fix-views: eco-name
	$(call write-views,$(ECO_RESULTS_DIR),build/flow/views_$(ECO_NAME))

# which of the sign-off DRC's sampled windows cover the wires that the fix changed
fix-drc-windows: eco-name
	$(PYTHON_EXE) flow/drc_windows.py build/signoff/demod_$(ECO_NAME)/drc $(ECO_REPORTS_DIR)/mask_layers.rpt

# Sign-off's DRC on other draws of its sampled windows, for the windows of the fix's wires that the
# run itself left out. Seed 3 draws the two east of x 97 um for read_clear.
FIX_DRC_SEEDS ?= 3

fix-drc-draws: eco-name
	for seed in $(FIX_DRC_SEEDS); do \
	  signoff run signoff/demod_$(ECO_NAME).toml --only drc --seed $$seed -j $(FLOW_THREADS) \
	    --out build/signoff/$(ECO_NAME)_drc_$$seed || exit 1; \
	  $(PYTHON_EXE) flow/drc_windows.py build/signoff/$(ECO_NAME)_drc_$$seed/drc $(ECO_REPORTS_DIR)/mask_layers.rpt \
	    || exit 1; \
	done

# the worst setup and hold path through each net that the map changes, at each corner
fix-paths: eco-name
	mkdir -p $(ECO_REPORTS_DIR)
	for corner in SS TT FF; do \
	  CORNER=$$corner ODB=$(ECO_RESULTS_DIR)/6_final.odb SPEF=$(ECO_RESULTS_DIR)/6_final.spef ECO_MAP=$(ECO_MAP) \
	    $(ROUTER_RUN) $(THREADS) flow/eco_paths.tcl > $(ECO_REPORTS_DIR)/eco_paths.log 2>&1 \
	    || { tail -5 $(ECO_REPORTS_DIR)/eco_paths.log; exit 1; }; \
	  grep '^eco_paths' $(ECO_REPORTS_DIR)/eco_paths.log; \
	done > $(ECO_REPORTS_DIR)/eco_paths.rpt
	cat $(ECO_REPORTS_DIR)/eco_paths.rpt

# the spare islands left after the fix, from its final DEF: commit doc/spare_islands_NAME.rst
fix-spare-table: eco-name
	python3 flow/spare_table.py $(ECO_RESULTS_DIR)/6_final.def $(RESULTS)/scan_chains.txt flow/spare_mix.tsv \
	  doc/spare_islands_$(ECO_NAME).rst

# the patched register port testbench on the patched sources, and on the release's, which it must fail
fix-regport: eco-name
	$(MAKE) --no-print-directory regport REGPORT_RTL=$(ECO_SOURCE)/rtl \
	  REGPORT_BENCH=$(ECO_SOURCE)/tests/regport/regport_tb.sv REGPORT_WORK=$(ECO_DIR)/regport

fix-regport-faults: eco-name
	checks/expect_fail.sh $(ECO_DIR)/regport_release.log "while reg_ack is low" \
	  $(MAKE) --no-print-directory regport REGPORT_BENCH=$(ECO_SOURCE)/tests/regport/regport_tb.sv \
	  REGPORT_WORK=$(ECO_DIR)/regport_release

# the [frozen] table of the ECO's own sign-off configuration, from the cells that it removed and added
eco-frozen-table: eco-name
	python3 eco/frozen_table.py $(ECO_REPORTS_DIR)/eco_cells_removed.txt $(ECO_REPORTS_DIR)/eco_cells_added.txt \
	  signoff/demod_$(ECO_NAME).frozen.toml

# Hold buffers of the routed database by the class of endpoint they serve, at both corners. A
# buffer with any functional endpoint behind it is functional. HOLD_RESULTS names another layout's
# results folder, and HOLD_REPORTS where its reports go.
HOLD_RESULTS ?= $(RESULTS)
HOLD_REPORTS ?= $(REPORTS)

hold-report: $(RESULTS)/6_final.def flow/hold_buffers.tcl flow/hold_summary.py
	mkdir -p $(HOLD_REPORTS)
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(HOLD_RESULTS)/6_final.odb SPEF=$(HOLD_RESULTS)/6_final.spef \
	    REPORT=$(HOLD_REPORTS)/hold_buffers_$$corner.rpt \
	    $(ROUTER_RUN) $(THREADS) flow/hold_buffers.tcl > $(HOLD_REPORTS)/hold_buffers_$$corner.log 2>&1 \
	    || { tail -5 $(HOLD_REPORTS)/hold_buffers_$$corner.log; exit 1; }; \
	done
	python3 flow/hold_summary.py $(HOLD_REPORTS)/hold_buffers_SS.rpt $(HOLD_REPORTS)/hold_buffers_FF.rpt \
	  > $(HOLD_REPORTS)/hold_summary.rpt
	cat $(HOLD_REPORTS)/hold_summary.rpt $(HOLD_REPORTS)/hold_buffers_FF_links.rpt

# routed wire length of the signal nets, of the nets on SI pins and of the nets on scan links
WIRE_RESULTS ?= $(RESULTS)

wire-length:
	ODB=$(WIRE_RESULTS)/6_final.odb $(ROUTER_RUN) $(THREADS) flow/wire_length.tcl 2>&1 | grep '^wire length' \
	  || { echo "wire-length: no figure from $(WIRE_RESULTS)/6_final.odb"; exit 1; }

# Every scan link of a routed layout by class (same leaf net, other leaf, spare, port), with its skew
# and cells at FF. LINKS_RESULTS names the layout's results folder; LINKS_ORDER=1 also computes the
# leaf order on that database, unchanged, with the buffers that its rates predict.
.PHONY: scan-links wire-length wire-by-unit

# the same layout's routed wire by the unit that drives each net
wire-by-unit:
	ODB=$(WIRE_RESULTS)/6_final.odb $(ROUTER_RUN) $(THREADS) flow/wire_by_unit.tcl 2>&1 | grep '^wire by unit' \
	  || { echo "wire-by-unit: no figure from $(WIRE_RESULTS)/6_final.odb"; exit 1; }
LINKS_RESULTS ?= $(RESULTS)
LINKS_NAME ?= layout
LINKS_ORDER ?= 0

scan-links: kit
	mkdir -p $(REPORTS)
	ODB=$(LINKS_RESULTS)/6_final.odb SPEF=$(LINKS_RESULTS)/6_final.spef OUT=$(REPORTS)/scan_$(LINKS_NAME) \
	  ORDER=$(LINKS_ORDER) $(ROUTER_RUN) $(THREADS) flow/scan_links.tcl > $(REPORTS)/scan_$(LINKS_NAME).log 2>&1 \
	  || { tail -5 $(REPORTS)/scan_$(LINKS_NAME).log; exit 1; }
	cat $(REPORTS)/scan_$(LINKS_NAME)_links.rpt

# Power of a sign-off run by class and unit, and the saving that clock gates can reach on it. The
# load duty of each register bank comes from line coverage of the RTL on the workload run, mapped
# to the flops of the run's netlist. Give POWER_DIR for another run's power folder.
POWER_DIR ?= build/signoff/demod_1200/power
POWER_NETLIST ?= $(POWER_DIR)/../layout/final.v
POWER_WORK := build/power

# The timing study: the worst setup path to every failing clk_core endpoint of a routed layout at
# SS, in mission mode, on the flow's own extraction, under the constraints of GRADE, grouped by unit
# and path class. STUDY_RESULTS names the layout's results folder (this checkout's by default).
.PHONY: timing-study timing-study-faults
STUDY_RESULTS ?= $(RESULTS)
STUDY_NAME ?= layout
# endpoints with at most this setup slack in ps are listed; 0 lists the failing ones
STUDY_SLACK_MAX ?= 0
STUDY_OUT = $(REPORTS)/timing_study_$(STUDY_NAME)_$(GRADE)

timing-study: kit
	mkdir -p $(REPORTS)
	ODB=$(STUDY_RESULTS)/6_final.odb SPEF=$(STUDY_RESULTS)/6_final.spef OUT=$(STUDY_OUT).tsv SLACK_MAX=$(STUDY_SLACK_MAX) \
	  $(ROUTER_RUN) $(THREADS) flow/timing_study.tcl > $(STUDY_OUT).log 2>&1 \
	  || { tail -5 $(STUDY_OUT).log; exit 1; }
	python3 flow/timing_study.py $(STUDY_OUT).tsv --paths 20 > $(STUDY_OUT).txt
	cat $(STUDY_OUT).txt

# the grouping must fail on a study that did not finish and on a line it cannot read
timing-study-faults:
	mkdir -p build/timing_study_faults
	printf -- '-12.0\tu_a.x/D\tu_a.y/QN\t3\tu_a.x u_a.y\n' > build/timing_study_faults/no_header.tsv
	checks/expect_fail.sh build/timing_study_faults/no_header.log "no header line" \
	  python3 flow/timing_study.py build/timing_study_faults/no_header.tsv
	printf -- '# timing_study: x\nslack\tu_a.x/D\tu_a.y/QN\t3\tu_a.x\n' > build/timing_study_faults/bad_slack.tsv
	checks/expect_fail.sh build/timing_study_faults/bad_slack.log "is not a number" \
	  python3 flow/timing_study.py build/timing_study_faults/bad_slack.tsv

.PHONY: power-breakdown load-duty power-breakdown-faults

load-duty:
	mkdir -p $(POWER_WORK)
	python3 flow/load_duty.py design.json $(POWER_NETLIST) $(POWER_WORK)/load_duty --threads $(THREADS) \
	  --table $(POWER_WORK)/duties.tsv > $(POWER_WORK)/load_duty.txt; status=$$?; \
	  cat $(POWER_WORK)/load_duty.txt; exit $$status

power-breakdown: load-duty
	python3 flow/power_breakdown.py $(POWER_DIR) --duties $(POWER_WORK)/duties.tsv > $(POWER_WORK)/breakdown.txt; \
	  status=$$?; cat $(POWER_WORK)/breakdown.txt; exit $$status

# the breakdown on an instance table cut short, which it must fail
power-breakdown-faults:
	checks/expect_fail.sh $(POWER_WORK)/faults/instances.log \
	  "power breakdown: FAIL cannot parse tests/cases/power_faults/instances.tsv line 5" \
	  python3 flow/power_breakdown.py tests/cases/power_faults

# timing and electrical rules alone, between layouts
signoff-timing: $(RESULTS)/6_final.gds
	signoff run signoff/$(SIGNOFF_1060).toml --only slack,electrical --out $(OUTLINE_BUILD)/signoff_timing

clean-flow:
	rm -rf $(ORFS_WORK) $(SYNTH) $(REPORTS) $(VIEWS) $(DIE_MK)

