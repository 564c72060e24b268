# register port testbench on the whole block, with the sources taken from REGPORT_RTL and the bench
# from REGPORT_BENCH
REGPORT_RTL ?= rtl
REGPORT_WORK ?= build/regport/unit
REGPORT_BENCH ?= tests/regport/regport_tb.sv
# the core clock of the grade that GRADE names, as the sign-off's bench runs it
REGPORT_CORE_NS = $(if $(filter 1060,$(GRADE)),0.943,0.833)
REGPORT_FAULTS := build/regport/faults
REGPORT_CORE_RESET_FAULTS := build/regport/faults_core_reset
REGPORT_REGISTER_RESET_FAULTS := build/regport/faults_register_reset

# The kit's memory models OR a write into the old word. They serve here, since no run writes a memory.
REGPORT_MODELS = $(foreach memory,fakeram7_256x32 fakeram7_256x256 fakeram_256x128,\
  $(FLOW_HOME)/platforms/asap7/verilog/$(memory).v) rtl/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
REGPORT_SOURCES = $(patsubst rtl/%,$(REGPORT_RTL)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: regport regport-faults regport-faults-core-reset regport-faults-register-reset

regport:
	@test -n "$(FLOW_HOME)" || { echo "regport: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	rm -rf $(REGPORT_WORK) && mkdir -p $(REGPORT_WORK)
	printf '%s\n' $(REGPORT_MODELS) $(REGPORT_SOURCES) $(REGPORT_BENCH) > $(REGPORT_WORK)/files.f
	tools/simulate.sh $(REGPORT_WORK) regport_tb $(REGPORT_WORK)/files.f +period_ns=$(REGPORT_CORE_NS); status=$$?; \
	  grep -v '^- ' $(REGPORT_WORK)/simulation.log | tail -5; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(REGPORT_WORK)/simulation.log \
	  && ! grep -q 'BENCH FAIL' $(REGPORT_WORK)/simulation.log

# the testbench on a register port whose read gate is always enabled, which it must fail, on one
# that completes an access at the first clk_reg edge after a core reset has begun, and on a core
# that still performs an access after the register reset has begun
regport-faults: regport-faults-core-reset regport-faults-register-reset
	rm -rf $(REGPORT_FAULTS) && mkdir -p $(REGPORT_FAULTS)
	cp -r rtl $(REGPORT_FAULTS)/rtl
	sed -i "s/(complete || !rst_n || read_clear)/(complete || 1'b1)/" $(REGPORT_FAULTS)/rtl/reg_port.sv
	grep -q "(complete || 1'b1)" $(REGPORT_FAULTS)/rtl/reg_port.sv
	checks/expect_fail.sh $(REGPORT_FAULTS)/regport.log "outside the rise of reg_ack" \
	  $(MAKE) --no-print-directory regport REGPORT_RTL=$(REGPORT_FAULTS)/rtl REGPORT_WORK=$(REGPORT_FAULTS)/unit

# The testbench on a register port that takes the core reset only through core_alive, one clk_reg
# edge late, as before the crossing's reset gated complete. It acknowledges a write that the core
# performed just before its reset, and the reset then wipes the write.
regport-faults-core-reset:
	rm -rf $(REGPORT_CORE_RESET_FAULTS) && mkdir -p $(REGPORT_CORE_RESET_FAULTS)
	cp -r rtl $(REGPORT_CORE_RESET_FAULTS)/rtl
	sed -i 's/^\(  assign complete = request & acknowledge_seen & core_alive\) & core_rst_reg_n;$$/\1;/' \
	  $(REGPORT_CORE_RESET_FAULTS)/rtl/reg_port.sv
	grep -qx '  assign complete = request & acknowledge_seen & core_alive;' $(REGPORT_CORE_RESET_FAULTS)/rtl/reg_port.sv
	checks/expect_fail.sh $(REGPORT_CORE_RESET_FAULTS)/regport.log "reg_ack rose before the end of the core reset" \
	  $(MAKE) --no-print-directory regport REGPORT_RTL=$(REGPORT_CORE_RESET_FAULTS)/rtl \
	  REGPORT_WORK=$(REGPORT_CORE_RESET_FAULTS)/unit

# The testbench on a register file that sees the register reset only through request and port_run,
# which fall at the next clk_reg edge and reach the core through its synchronizers. It performs a
# write whose register reset began just after its request rose.
regport-faults-register-reset:
	rm -rf $(REGPORT_REGISTER_RESET_FAULTS) && mkdir -p $(REGPORT_REGISTER_RESET_FAULTS)
	cp -r rtl $(REGPORT_REGISTER_RESET_FAULTS)/rtl
	sed -i 's/^\(  assign perform = request_seen & port_up & !acknowledge\) & port_rst_n;$$/\1;/' \
	  $(REGPORT_REGISTER_RESET_FAULTS)/rtl/reg_file.sv
	grep -qx '  assign perform = request_seen & port_up & !acknowledge;' $(REGPORT_REGISTER_RESET_FAULTS)/rtl/reg_file.sv
	checks/expect_fail.sh $(REGPORT_REGISTER_RESET_FAULTS)/regport.log "reg_rdata 0x0000015a with the rise of reg_ack" \
	  $(MAKE) --no-print-directory regport REGPORT_RTL=$(REGPORT_REGISTER_RESET_FAULTS)/rtl \
	  REGPORT_WORK=$(REGPORT_REGISTER_RESET_FAULTS)/unit
