# scan_en against every clock that it reaches, on one scan flop and one clock gate of each clock
SCAN_ENABLE_KIT ?= build/kit/asap7
SCAN_ENABLE_NETLIST ?= checks/scan_enable.v
SCAN_ENABLE_WORK ?= build/checks/scan_enable
SCAN_ENABLE = KIT=$(abspath $(SCAN_ENABLE_KIT)) NETLIST=$(abspath $(SCAN_ENABLE_NETLIST)) \
  sta -no_init -no_splash -exit $(abspath checks/scan_enable.tcl)

.PHONY: check-scan-enable check-scan-enable-faults

check-scan-enable: | kit
	@echo "check-scan-enable: constraints/ at grade $(GRADE) on $(SCAN_ENABLE_NETLIST)"
	@mkdir -p $(SCAN_ENABLE_WORK); status=0; for mode in shift flow; do for corner in SS FF; do \
	  log=$(SCAN_ENABLE_WORK)/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner $(SCAN_ENABLE) > $$log 2>&1 || status=1; \
	  grep -E "^(scan enable|FAIL)" $$log || tail -5 $$log; \
	done; done; exit $$status

# Two bad copies of the constraints, which the check must fail: as they were while scan_en was timed
# on clk_core alone, and without the cut of scan_en's hold against the other clocks.
SCAN_ENABLE_FAULT := $(SCAN_ENABLE_WORK)/core_alone
SCAN_ENABLE_CROSS := $(SCAN_ENABLE_WORK)/every_clock

check-scan-enable-faults: | kit
	rm -rf $(SCAN_ENABLE_FAULT) && mkdir -p $(SCAN_ENABLE_FAULT)
	cp -r constraints $(SCAN_ENABLE_FAULT)/
	cp checks/scan_enable_faults/scan_port.sdc checks/scan_enable_faults/crossings.sdc $(SCAN_ENABLE_FAULT)/constraints/
	cd $(SCAN_ENABLE_FAULT) && $(abspath checks/expect_fail.sh) $(abspath $(SCAN_ENABLE_FAULT))/shift.log \
	  "FAIL sample_flop/SE on clk_sample has no hold check from scan_en" env MODE=shift CORNER=FF $(SCAN_ENABLE)
	grep -F "FAIL register_gate/SE on clk_reg has no hold check from scan_en" $(SCAN_ENABLE_FAULT)/shift.log
	cd $(SCAN_ENABLE_FAULT) && $(abspath checks/expect_fail.sh) $(abspath $(SCAN_ENABLE_FAULT))/flow.log \
	  "FAIL sample_gate/SE on clk_sample has no hold check from scan_en" env MODE=flow CORNER=FF $(SCAN_ENABLE)
	rm -rf $(SCAN_ENABLE_CROSS) && mkdir -p $(SCAN_ENABLE_CROSS)
	cp -r constraints $(SCAN_ENABLE_CROSS)/
	sed -i '/set_false_path -hold -from \[get_clocks $$others\]/d' $(SCAN_ENABLE_CROSS)/constraints/scan_port.sdc
	cd $(SCAN_ENABLE_CROSS) && $(abspath checks/expect_fail.sh) $(abspath $(SCAN_ENABLE_CROSS))/flow.log \
	  "FAIL core_flop/SE on clk_core is checked for hold against scan_en's delay on clk_sample" \
	  env MODE=flow CORNER=FF $(SCAN_ENABLE)
