# The locked testbench's reset_core case, which puts a one-cycle core reset on the grid's last
# history read, on the sources and on a copy whose row_valid has lost its reset, at the core clock
# of both speed grades. The case must pass on the sources and fail on the copy at both grades.
RESET_CORE_WORK := build/reset_core
# The kit's memory models with their write corrected (checks/sim_models.py), since the runs write
# the memories; registers start at 0, as in the sign-off's bench runs.
RESET_CORE_MODELS = $(RESET_CORE_WORK)/models/fakeram7_256x32.v $(RESET_CORE_WORK)/models/fakeram7_256x256.v \
  $(RESET_CORE_WORK)/models/fakeram_256x128.v rtl/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
RESET_CORE_WRITE_MODELS = python3 -c 'import sys; sys.path.insert(0, "checks"); import sim_models, pathlib, os; \
  sim_models.write_memory_models(pathlib.Path("$(RESET_CORE_WORK)/models"), os.environ["FLOW_HOME"])'
RESET_CORE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_CORE_GRADES := 0.833 0.943

.PHONY: reset-core reset-core-faults

reset-core:
	@test -n "$(FLOW_HOME)" || { echo "reset-core: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	rm -rf $(RESET_CORE_WORK)/sources && mkdir -p $(RESET_CORE_WORK)/sources
	$(RESET_CORE_WRITE_MODELS)
	printf '%s\n' $(RESET_CORE_MODELS) $(RESET_CORE_FILES) tb/demod_tb.sv > $(RESET_CORE_WORK)/sources/files.f
	set -e; for ns in $(RESET_CORE_GRADES); do \
	  SIMULATION_X_INITIAL=0 tools/simulate.sh $(RESET_CORE_WORK)/sources/$$ns demod_tb $(RESET_CORE_WORK)/sources/files.f \
	    +test=reset_core +period_ns=$$ns || { tail -5 $(RESET_CORE_WORK)/sources/$$ns/simulation.log; exit 1; }; \
	  grep -qx 'BENCH PASS' $(RESET_CORE_WORK)/sources/$$ns/simulation.log; \
	  ! grep -q 'BENCH FAIL' $(RESET_CORE_WORK)/sources/$$ns/simulation.log; \
	  echo "reset_core at $$ns ns on the sources: BENCH PASS"; \
	done

reset-core-faults:
	@test -n "$(FLOW_HOME)" || { echo "reset-core-faults: FLOW_HOME is not set"; exit 1; }
	rm -rf $(RESET_CORE_WORK)/row_valid && mkdir -p $(RESET_CORE_WORK)/row_valid
	$(RESET_CORE_WRITE_MODELS)
	cp -r rtl $(RESET_CORE_WORK)/row_valid/rtl
	sed -i "s/^      row_valid <= 3'd0;/      row_valid <= {row_valid[1:0], read_granted};/" \
	  $(RESET_CORE_WORK)/row_valid/rtl/time_interp.sv
	test "$$(grep -c 'row_valid <= {row_valid\[1:0\], read_granted};' $(RESET_CORE_WORK)/row_valid/rtl/time_interp.sv)" -eq 2
	printf '%s\n' $(RESET_CORE_MODELS) $(patsubst rtl/%,$(RESET_CORE_WORK)/row_valid/rtl/%,$(RESET_CORE_FILES)) \
	  tb/demod_tb.sv > $(RESET_CORE_WORK)/row_valid/files.f
	set -e; for ns in $(RESET_CORE_GRADES); do \
	  checks/expect_fail.sh $(RESET_CORE_WORK)/row_valid/$$ns.log "BENCH FAIL" \
	    sh -c "SIMULATION_X_INITIAL=0 tools/simulate.sh $(RESET_CORE_WORK)/row_valid/$$ns demod_tb $(RESET_CORE_WORK)/row_valid/files.f \
	      +test=reset_core +period_ns=$$ns; status=\$$?; grep -v '^- ' $(RESET_CORE_WORK)/row_valid/$$ns/simulation.log | tail -4; \
	      grep -q 'BENCH FAIL' $(RESET_CORE_WORK)/row_valid/$$ns/simulation.log && exit 1; exit \$$status" > /dev/null; \
	  tail -3 $(RESET_CORE_WORK)/row_valid/$$ns.log; \
	done
