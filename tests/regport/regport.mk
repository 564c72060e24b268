# register port testbench on the whole block, with the sources taken from REGPORT_RTL and the bench
# from REGPORT_BENCH
REGPORT_RTL ?= rtl
REGPORT_WORK ?= build/regport/unit
REGPORT_BENCH ?= tests/regport/regport_tb.sv
# the core clock of the grade that GRADE names, as the sign-off's bench runs it
REGPORT_CORE_NS = $(if $(filter 1060,$(GRADE)),0.943,0.833)
REGPORT_FAULTS := build/regport/faults

# The kit's memory models OR a write into the old word. They serve here, since no run writes a memory.
REGPORT_MODELS = $(foreach memory,fakeram7_256x32 fakeram7_256x256 fakeram_256x128,\
  $(FLOW_HOME)/platforms/asap7/verilog/$(memory).v) rtl/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
REGPORT_SOURCES = $(patsubst rtl/%,$(REGPORT_RTL)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: regport regport-faults

regport:
	@test -n "$(FLOW_HOME)" || { echo "regport: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	rm -rf $(REGPORT_WORK) && mkdir -p $(REGPORT_WORK)
	printf '%s\n' $(REGPORT_MODELS) $(REGPORT_SOURCES) $(REGPORT_BENCH) > $(REGPORT_WORK)/files.f
	tools/simulate.sh $(REGPORT_WORK) regport_tb $(REGPORT_WORK)/files.f +period_ns=$(REGPORT_CORE_NS); status=$$?; \
	  grep -v '^- ' $(REGPORT_WORK)/simulation.log | tail -5; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(REGPORT_WORK)/simulation.log \
	  && ! grep -q 'BENCH FAIL' $(REGPORT_WORK)/simulation.log

# the testbench on a register port whose read gate is always enabled, which it must fail
regport-faults:
	rm -rf $(REGPORT_FAULTS) && mkdir -p $(REGPORT_FAULTS)
	cp -r rtl $(REGPORT_FAULTS)/rtl
	sed -i "s/(complete || !rst_n || read_clear)/(complete || 1'b1)/" $(REGPORT_FAULTS)/rtl/reg_port.sv
	grep -q "(complete || 1'b1)" $(REGPORT_FAULTS)/rtl/reg_port.sv
	checks/expect_fail.sh $(REGPORT_FAULTS)/regport.log "outside the rise of reg_ack" \
	  $(MAKE) --no-print-directory regport REGPORT_RTL=$(REGPORT_FAULTS)/rtl REGPORT_WORK=$(REGPORT_FAULTS)/unit
