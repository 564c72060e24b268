# the project's own checks beside the sign-off command
CHECK_RESULTS ?= $(RESULTS)
CHECK_LAYOUT ?= release layout
CHECK_KIT ?= build/kit/asap7
CHECK_DESIGN ?= design.json
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_FLOORPLAN ?= $(CHECK_RESULTS)/2_floorplan.def
CHECK_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128,$(CHECK_KIT)/lef/$(memory).lef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DROPIN_TABLE ?= checks/dropin_1_1.json
PIN_TABLE ?= flow/pins.tcl
PIN_ORDER_DEF ?= $(CHECK_RESULTS)/6_final.def
FAULTS := tests/cases/check_faults
FAULT_WORK := build/checks/faults

.PHONY: checks check-utilization check-reset check-scan check-slvt check-stack check-dropin dropin-table \
  check-pin-order check-gate-enables check-faults check-floorplan-faults check-pin-order-faults check-spares \
  check-spares-faults check-mask-layers check-mask-layers-faults

# The base outline drops in for release 1.1. The compact outline is not a drop-in and keeps only
# the edge, layer and order of every signal pin.
ifeq ($(OUTLINE),base)
OUTLINE_CHECK := check-dropin
else
OUTLINE_CHECK := check-pin-order
endif

checks: check-utilization check-reset check-scan check-slvt check-stack $(OUTLINE_CHECK) check-gate-enables check-spares

# the area that sized the die at RTL freeze, as the die script holds it, and the outline's own figures
FROZEN_AREA := $(shell sed -n 's/^set frozen_area //p' flow/die.tcl)
UTILIZATION = python3 checks/utilization.py --frozen-area $(FROZEN_AREA) --die $(OUTLINE_DIE) \
  $(if $(OUTLINE_UTILIZATION),--utilization $(OUTLINE_UTILIZATION)) $(if $(OUTLINE_AREA_GOAL),--area-goal $(OUTLINE_AREA_GOAL))

check-utilization:
	@echo "check-utilization, $(CHECK_LAYOUT): floorplan $(CHECK_FLOORPLAN)"
	$(UTILIZATION) $(CHECK_FLOORPLAN) $(CHECK_LEFS)

check-reset:
	@echo "check-reset, $(CHECK_LAYOUT): sources of $(CHECK_DESIGN)"
	python3 checks/reset_x.py $(CHECK_DESIGN) --work build/checks/reset

check-scan:
	@echo "check-scan, $(CHECK_LAYOUT): $(CHECK_NETLIST), chains $(CHECK_CHAINS)"
	python3 checks/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --work build/checks/scan

check-slvt:
	@echo "check-slvt, $(CHECK_LAYOUT): $(CHECK_NETLIST)"
	python3 checks/slvt_share.py $(CHECK_NETLIST)

check-stack:
	@echo "check-stack, $(CHECK_LAYOUT): $(CHECK_GDS)"
	$(KLAYOUT_PYTHON) checks/metal_stack.py $(CHECK_GDS) $(CHECK_LAYERS)

check-dropin:
	@echo "check-dropin, $(CHECK_LAYOUT): $(CHECK_RESULTS)/6_final.def, design $(CHECK_DESIGN)"
	python3 checks/dropin.py $(CHECK_RESULTS)/6_final.def $(DROPIN_TABLE) --design $(CHECK_DESIGN)

check-pin-order:
	@echo "check-pin-order, $(CHECK_LAYOUT): $(PIN_ORDER_DEF), table $(PIN_TABLE)"
	python3 checks/pin_order.py $(PIN_ORDER_DEF) $(PIN_TABLE)

check-gate-enables:
	@echo "check-gate-enables, $(CHECK_LAYOUT): sources of $(CHECK_DESIGN)"
	python3 checks/gate_enables.py $(CHECK_DESIGN) --root . --work build/checks/gate_enables

# Spare islands against the mix table and the flow's don't-use list. Their area is measured against
# the cell area of release 2.0's sign-off. Give SPARES_DEF for a placed DEF.
SPARES_DEF ?= $(CHECK_RESULTS)/6_final.def
SPARES_REFERENCE_AREA ?= 13288.9
SPARES = python3 checks/spares.py --mix flow/spare_mix.tsv --config flow/config.mk \
  --reference-area $(SPARES_REFERENCE_AREA)
SPARE_FAULTS := $(FAULT_WORK)/spares
SPARE_MAP_CASE := tests/cases/spare_faults/eco_map.tsv

check-spares:
	@echo "check-spares, $(CHECK_LAYOUT): $(SPARES_DEF)"
	$(SPARES) $(SPARES_DEF) $(CHECK_LEFS) $(if $(SPARES_MAP),--map $(SPARES_MAP))

# the check on copies of a passing DEF, each with one fault, which it must fail
check-spares-faults: check-spares
	rm -rf $(SPARE_FAULTS)
	python3 tests/cases/spare_faults/damage.py $(SPARES_DEF) $(SPARE_FAULTS)
	checks/expect_fail.sh $(SPARE_FAULTS)/input_on_signal.log \
	  "FAIL connections: spare_r00_nand2_0 A is on in_valid, not spare_r00_low" \
	  $(SPARES) $(SPARE_FAULTS)/input_on_signal.def $(CHECK_LEFS)
	checks/expect_fail.sh $(SPARE_FAULTS)/output_connected.log \
	  "FAIL connections: spare_r00_inv_0 output Y is on in_valid, must be open" \
	  $(SPARES) $(SPARE_FAULTS)/output_connected.def $(CHECK_LEFS)
	checks/expect_fail.sh $(SPARE_FAULTS)/off_chain.log "FAIL chains: spare_r00_flop_0 QN drives no scan input" \
	  $(SPARES) $(SPARE_FAULTS)/off_chain.def $(CHECK_LEFS)
	checks/expect_fail.sh $(SPARE_FAULTS)/missing_cell.log "FAIL mix: r00 has 1 nand2, table 2" \
	  $(SPARES) $(SPARE_FAULTS)/missing_cell.def $(CHECK_LEFS)
	checks/expect_fail.sh $(SPARE_FAULTS)/slvt.log "FAIL masters: spare_r00_inv_0 INVx1_ASAP7_75t_SL is SLVT" \
	  $(SPARES) $(SPARE_FAULTS)/slvt.def $(CHECK_LEFS)
	checks/expect_fail.sh $(SPARE_FAULTS)/no_spares.log "FAIL spares: no spare cells in" \
	  $(SPARES) $(SPARE_FAULTS)/no_spares.def $(CHECK_LEFS)
	$(SPARES) $(SPARE_FAULTS)/eco.def $(CHECK_LEFS) --map $(SPARE_MAP_CASE) > $(SPARE_FAULTS)/eco.log
	grep -E "^(map|spares: PASS)" $(SPARE_FAULTS)/eco.log
	checks/expect_fail.sh $(SPARE_FAULTS)/unlisted_spare.log \
	  "FAIL map: spare_r00_inv_0 is used but not in the map: output Y is on in_valid" \
	  $(SPARES) $(SPARE_FAULTS)/unlisted_spare.def $(CHECK_LEFS) --map $(SPARE_MAP_CASE)
	checks/expect_fail.sh $(SPARE_FAULTS)/map_before_fix.log "FAIL map: no net eco_test_net" \
	  $(SPARES) $(SPARES_DEF) $(CHECK_LEFS) --map $(SPARE_MAP_CASE)

# Masks that a metal fix changes, from its GDS against the GDS of the release it is made on. Every
# datatype of an allowed layer may change, and no cell or placed instance may.
MASK_BASE_GDS ?= $(CHECK_GDS)
MASK_GDS ?= build/flow/orfs/results/asap7/demod/read_clear/6_final.gds
MASK_ALLOWED ?= M1 M2 M3 M4 V1 V2 V3
MASK_REPORT ?= build/checks/mask_layers.rpt
MASK_LAYER_MAP ?= $(CHECK_KIT)/KLayout/asap7.lyp
MASK_LAYERS = $(KLAYOUT_PYTHON) checks/mask_layers.py --layers $(MASK_LAYER_MAP)
MASK_FAULTS := $(FAULT_WORK)/mask

check-mask-layers:
	@echo "check-mask-layers, $(CHECK_LAYOUT): $(MASK_GDS) against $(MASK_BASE_GDS)"
	$(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_GDS) --allow $(MASK_ALLOWED) --report $(MASK_REPORT)

# copies of the base GDS, one with an allowed change, which must pass, and the others with faults
check-mask-layers-faults:
	rm -rf $(MASK_FAULTS)
	$(KLAYOUT_PYTHON) tests/cases/mask_faults/make_faults.py $(MASK_BASE_GDS) $(MASK_FAULTS)
	$(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_BASE_GDS) --allow $(MASK_ALLOWED) --report $(MASK_FAULTS)/same.rpt
	grep -qx "changed[[:space:]]none" $(MASK_FAULTS)/same.rpt
	$(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_FAULTS)/m3_shape.gds --allow $(MASK_ALLOWED) \
	  --report $(MASK_FAULTS)/m3_shape.rpt
	grep -qx "changed[[:space:]]M3:30/0" $(MASK_FAULTS)/m3_shape.rpt
	checks/expect_fail.sh $(MASK_FAULTS)/m5_shape.log \
	  "mask layers: FAIL M5 drawing 50/0 changed, outside the allowed layers" \
	  $(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_FAULTS)/m5_shape.gds --allow $(MASK_ALLOWED)
	checks/expect_fail.sh $(MASK_FAULTS)/moved_instance.log \
	  "mask layers: FAIL instances of the top cell differ (1 removed, 1 added)" \
	  $(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_FAULTS)/moved_instance.gds --allow $(MASK_ALLOWED)
	checks/expect_fail.sh $(MASK_FAULTS)/truncated.log "mask layers: FAIL cannot read" \
	  $(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_FAULTS)/truncated.gds --allow $(MASK_ALLOWED)
	checks/expect_fail.sh $(MASK_FAULTS)/no_top.log "mask layers: FAIL no top cell" \
	  $(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_FAULTS)/no_top.gds --allow $(MASK_ALLOWED)
	rm -f $(MASK_FAULTS)/*.gds

# The final DEF of release 1.1 is not kept in the repository, so its path must be given.
dropin-table:
	@test -n "$(DROPIN_DEF)" || { echo "dropin-table: set DROPIN_DEF to the final DEF of release 1.1"; exit 1; }
	python3 checks/dropin_table.py $(DROPIN_DEF) $(DROPIN_TABLE) --design $(CHECK_DESIGN) \
	  --release 1.1 --layout "branch mask ECO layout, commit c20d2e9"

# The outline's figures on copies of its placed DEF with the die 21 sites wider, and one eight-row
# group taller and shorter with the 4:3 width on the site grid, which the floorplan and utilization
# checks must fail. The messages depend on the outline.
OUTLINE_FAULTS := $(FAULT_WORK)/outline
ifeq ($(OUTLINE),base)
WIDE_FLOORPLAN := FAIL  die 251.748 x 187.920 um, ratio 1.3397
WIDE_UTILIZATION := utilization: FAIL aspect 1.3397
TALLER_FLOORPLAN := FAIL  die 253.476 x 190.080 um, base outline 250.614 x 187.920 um
TALLER_UTILIZATION := utilization: FAIL die 253.476 x 190.080 um is not the outline's 250.614 x 187.920 um
SHORTER_FLOORPLAN := FAIL  starting utilization at RTL freeze 57.6% of the core, goal 56% within 1%
SHORTER_UTILIZATION := starting utilization at RTL freeze 57.57% is not 56% within 1%
else
WIDE_FLOORPLAN := FAIL  die 237.330 x 177.120 um, ratio 1.3399
WIDE_UTILIZATION := utilization: FAIL aspect 1.3399
TALLER_FLOORPLAN := FAIL  die area 42858.3 um2, goal at most 42386 um2
TALLER_UTILIZATION := die area 42858.3 um2 is over the goal of 42386 um2
SHORTER_FLOORPLAN := FAIL  group count rounded down: 80 groups give a die of 236.196 x 177.120 um
SHORTER_UTILIZATION := group count not rounded down: 80 groups give a die of 236.196 x 177.120 um
endif

check-floorplan-faults:
	rm -rf $(OUTLINE_FAULTS) && mkdir -p $(OUTLINE_FAULTS)
	checks/expect_fail.sh $(OUTLINE_FAULTS)/square.log "utilization: FAIL aspect 1.0000" \
	  $(UTILIZATION) $(FAULTS)/utilization/square.def $(CHECK_LEFS)
	python3 $(FAULTS)/outline/damage.py $(FLOORPLAN_DEF) $(OUTLINE_FAULTS)/wide.def --widen 21
	checks/expect_fail.sh $(OUTLINE_FAULTS)/wide_floorplan.log "$(WIDE_FLOORPLAN)" \
	  $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(OUTLINE_FAULTS)/wide.def
	checks/expect_fail.sh $(OUTLINE_FAULTS)/wide_utilization.log "$(WIDE_UTILIZATION)" \
	  $(UTILIZATION) $(OUTLINE_FAULTS)/wide.def $(CHECK_LEFS)
	python3 $(FAULTS)/outline/damage.py $(FLOORPLAN_DEF) $(OUTLINE_FAULTS)/taller.def --groups 1
	checks/expect_fail.sh $(OUTLINE_FAULTS)/taller_floorplan.log "$(TALLER_FLOORPLAN)" \
	  $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(OUTLINE_FAULTS)/taller.def
	checks/expect_fail.sh $(OUTLINE_FAULTS)/taller_utilization.log "$(TALLER_UTILIZATION)" \
	  $(UTILIZATION) $(OUTLINE_FAULTS)/taller.def $(CHECK_LEFS)
	python3 $(FAULTS)/outline/damage.py $(FLOORPLAN_DEF) $(OUTLINE_FAULTS)/shorter.def --groups -1
	checks/expect_fail.sh $(OUTLINE_FAULTS)/shorter_floorplan.log "$(SHORTER_FLOORPLAN)" \
	  $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(OUTLINE_FAULTS)/shorter.def
	checks/expect_fail.sh $(OUTLINE_FAULTS)/shorter_utilization.log "$(SHORTER_UTILIZATION)" \
	  $(UTILIZATION) $(OUTLINE_FAULTS)/shorter.def $(CHECK_LEFS)
ifeq ($(OUTLINE),base)
	checks/expect_fail.sh $(OUTLINE_FAULTS)/frozen.log "utilization: FAIL starting utilization at RTL freeze 44.23%" \
	  python3 checks/utilization.py --frozen-area 20000 --die $(OUTLINE_DIE) --utilization $(OUTLINE_UTILIZATION) \
	  $(CHECK_FLOORPLAN) $(CHECK_LEFS)
else
	grep -F "FAIL  die 239.058 x 179.280 um, compact outline 236.196 x 177.120 um" $(OUTLINE_FAULTS)/taller_floorplan.log
	grep -F "die 239.058 x 179.280 um is not the outline's 236.196 x 177.120 um" $(OUTLINE_FAULTS)/taller_utilization.log
	grep -F "FAIL  die 233.280 x 174.960 um, compact outline 236.196 x 177.120 um" $(OUTLINE_FAULTS)/shorter_floorplan.log
	grep -F "die 233.280 x 174.960 um is not the outline's 236.196 x 177.120 um" $(OUTLINE_FAULTS)/shorter_utilization.log
endif
	rm -f $(OUTLINE_FAULTS)/*.def

# the pin order check on a copy of a passing DEF with two pins of the west edge swapped, and on a
# DEF without pins
PIN_FAULTS := $(FAULT_WORK)/pin_order

check-pin-order-faults:
	rm -rf $(PIN_FAULTS) && mkdir -p $(PIN_FAULTS)
	python3 $(FAULTS)/pin_order/damage.py $(PIN_ORDER_DEF) $(PIN_FAULTS)/swapped.def "err_phase[0]" "err_phase[1]"
	checks/expect_fail.sh $(PIN_FAULTS)/swapped.log "left: FAIL order differs at 2 of 164 places" \
	  python3 checks/pin_order.py $(PIN_FAULTS)/swapped.def $(PIN_TABLE)
	python3 $(FAULTS)/dropin/damage.py $(FAULTS)/dropin/block.def $(PIN_FAULTS)/no_pins.def --drop PINS
	checks/expect_fail.sh $(PIN_FAULTS)/no_pins.log "pin order: FAIL no PINS section" \
	  python3 checks/pin_order.py $(PIN_FAULTS)/no_pins.def $(PIN_TABLE)
	rm -f $(PIN_FAULTS)/swapped.def

# each check on its bad input, which it must fail
check-faults:
	$(MAKE) --no-print-directory check-floorplan-faults check-pin-order-faults
	rm -rf $(FAULT_WORK)/reset && mkdir -p $(FAULT_WORK)/reset
	cp -r rtl $(FAULT_WORK)/reset/
	patch -s -d $(FAULT_WORK)/reset -p1 < $(FAULTS)/reset_x/no_err_phase_reset.patch
	checks/expect_fail.sh $(FAULT_WORK)/reset.log "FAIL  err_phase unknown" \
	  python3 checks/reset_x.py design.json --root $(FAULT_WORK)/reset --work $(FAULT_WORK)/reset/run
	python3 $(FAULTS)/scan_shift/damage.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(FAULT_WORK)/scan.v
	checks/expect_fail.sh $(FAULT_WORK)/scan.log "scan shift: FAIL 3 of 12 chains" \
	  python3 checks/scan_shift.py $(FAULT_WORK)/scan.v $(CHECK_CHAINS) --work $(FAULT_WORK)/scan
	checks/expect_fail.sh $(FAULT_WORK)/slvt.log "slvt share: FAIL 50.0%" \
	  python3 checks/slvt_share.py $(FAULTS)/slvt_share/netlist.v
	checks/expect_fail.sh $(FAULT_WORK)/stack.log "metal stack: FAIL shapes above M7" \
	  $(KLAYOUT_PYTHON) checks/metal_stack.py $(FAULTS)/metal_stack/above_m7.gds $(CHECK_LAYERS)
	rm -rf $(FAULT_WORK)/dropin && mkdir -p $(FAULT_WORK)/dropin
	python3 checks/dropin_table.py $(FAULTS)/dropin/block.def $(FAULT_WORK)/dropin/table.json \
	  --design $(CHECK_DESIGN) --release fixture --layout "hand-written block"
	python3 $(FAULTS)/dropin/damage.py $(FAULTS)/dropin/block.def $(FAULT_WORK)/dropin/moved.def --move u_ram_b.u_macro
	checks/expect_fail.sh $(FAULT_WORK)/dropin/moved.log "macros: FAIL u_ram_b.u_macro FIXED (41000 2160) N" \
	  python3 checks/dropin.py $(FAULT_WORK)/dropin/moved.def $(FAULT_WORK)/dropin/table.json --design $(CHECK_DESIGN)
	python3 $(FAULTS)/dropin/damage.py $(FAULTS)/dropin/block.def $(FAULT_WORK)/dropin/layer.def --layer "in_data[1]" M6
	checks/expect_fail.sh $(FAULT_WORK)/dropin/layer.log "signal pins: FAIL in_data[1] layer M6, table M5" \
	  python3 checks/dropin.py $(FAULT_WORK)/dropin/layer.def $(FAULT_WORK)/dropin/table.json --design $(CHECK_DESIGN)
	python3 $(FAULTS)/dropin/damage.py $(FAULTS)/dropin/block.def $(FAULT_WORK)/dropin/no_pins.def --drop PINS
	checks/expect_fail.sh $(FAULT_WORK)/dropin/no_pins.log "dropin: FAIL no PINS section" \
	  python3 checks/dropin.py $(FAULT_WORK)/dropin/no_pins.def $(FAULT_WORK)/dropin/table.json --design $(CHECK_DESIGN)
	python3 $(FAULTS)/dropin/damage.py $(FAULTS)/dropin/block.def $(FAULT_WORK)/dropin/no_components.def --drop COMPONENTS
	checks/expect_fail.sh $(FAULT_WORK)/dropin/no_components.log "dropin: FAIL no COMPONENTS section" \
	  python3 checks/dropin.py $(FAULT_WORK)/dropin/no_components.def $(FAULT_WORK)/dropin/table.json --design $(CHECK_DESIGN)
	checks/expect_fail.sh $(FAULT_WORK)/gate_enables.log "gate enables: FAIL 1 of 2 gates: u_gate_b" \
	  python3 checks/gate_enables.py $(FAULTS)/gate_enables/files.json --work $(FAULT_WORK)/gate_enables
	rm -rf $(FAULT_WORK)/drift_reset && mkdir -p $(FAULT_WORK)/drift_reset
	cp -r rtl design.json $(FAULT_WORK)/drift_reset/
	patch -s -d $(FAULT_WORK)/drift_reset -p1 < $(FAULTS)/gate_enables/no_drift_reset.patch
	checks/expect_fail.sh $(FAULT_WORK)/drift_reset.log "gate enables: FAIL 1 of 138 gates: u_loops.u_drift_gate" \
	  python3 checks/gate_enables.py $(FAULT_WORK)/drift_reset/design.json --work $(FAULT_WORK)/drift_reset/run
	$(MAKE) --no-print-directory check-spares-faults
