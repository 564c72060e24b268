POWER_UP_WORK := build/power_up
POWER_UP_MODELS = $(POWER_UP_WORK)/models/fakeram7_256x32.v $(POWER_UP_WORK)/models/fakeram7_256x256.v \
  $(POWER_UP_WORK)/models/fakeram_256x128.v rtl/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
POWER_UP_WRITE_MODELS = python3 -c 'import sys; sys.path.insert(0, "checks"); import sim_models, pathlib, os; \
  sim_models.write_memory_models(pathlib.Path("$(POWER_UP_WORK)/models"), os.environ["FLOW_HOME"])'
POWER_UP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_UP_CASES := reset_core reset_sample reset_reg workload
POWER_UP_GRADES := 0.833 0.943
POWER_UP_SEEDS := 1 2
POWER_UP_JOBS := 4

# Every unit instantiated in demod.sv starts from drawn registers and memory words. The five
# reset synchronizers start at 0 instead, as they do in silicon, where the pins are low from
# power-up and the asynchronous clear holds them at 0. In simulation that clear waits for a
# falling edge, which the testbench never gives at time 0.
POWER_UP_UNITS = ${filter-out reset_sync,${shell sed -n 's/^  \([a-z_]*\) \(.(\|u_[a-z_]* (\)$$/\1/p' rtl/demod.sv}}

# one line per run: start, case, grade
POWER_UP_RUNS = $(foreach seed,$(POWER_UP_SEEDS),$(foreach case,$(POWER_UP_CASES),$(foreach grade,$(POWER_UP_GRADES),$(seed) $(case) $(grade))))
POWER_UP_ZERO_RUNS = $(foreach case,$(POWER_UP_CASES),$(foreach grade,$(POWER_UP_GRADES),zero $(case) $(grade)))

.PHONY: power-up power-up-faults power-up-trace

power-up:
	@test -n "$(FLOW_HOME)" || { echo "power-up: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	@test -n "$(POWER_UP_UNITS)" || { echo "power-up: no unit found in rtl/demod.sv"; exit 1; }
	rm -rf $(POWER_UP_WORK)/sources && mkdir -p $(POWER_UP_WORK)/sources
	$(POWER_UP_WRITE_MODELS)
	printf '%s\n' $(POWER_UP_MODELS) $(POWER_UP_FILES) tb/demod_tb.sv > $(POWER_UP_WORK)/sources/files.f
	@echo "drawn in two states: $(POWER_UP_UNITS)"
	@printf '%s %s %s\n' $(POWER_UP_RUNS) | POWER_UP_UNITS="$(POWER_UP_UNITS)" xargs -P $(POWER_UP_JOBS) -L 1 \
	  tests/power_up/run.sh $(POWER_UP_WORK)/sources/files.f $(POWER_UP_WORK)/sources | tee $(POWER_UP_WORK)/sources/results.txt; \
	  runs=$(words $(POWER_UP_RUNS)); runs=$$((runs / 3)); \
	  passed=$$(grep -c '  pass  ' $(POWER_UP_WORK)/sources/results.txt); \
	  echo "power-up: $$passed passed, $$((runs - passed)) failed"; \
	  test $$passed -eq $$runs

# the same runs on a copy whose output queue has lost the reset of its pointers
# Every random start must fail. The copy must still pass with every register at 0, since a zero
# start gives the pointers their reset value.
POWER_UP_FAULT = $(POWER_UP_WORK)/output_queue

power-up-faults:
	@test -n "$(FLOW_HOME)" || { echo "power-up-faults: FLOW_HOME is not set"; exit 1; }
	@test -n "$(POWER_UP_UNITS)" || { echo "power-up-faults: no unit found in rtl/demod.sv"; exit 1; }
	rm -rf $(POWER_UP_FAULT) && mkdir -p $(POWER_UP_FAULT)
	$(POWER_UP_WRITE_MODELS)
	cp -r rtl $(POWER_UP_FAULT)/rtl
	test "$$(grep -cE "^      (write|read)_pointer <= '0;" rtl/output_queue.sv)" -eq 2
	sed -i -E "/^      (write|read)_pointer <= '0;$$/d" $(POWER_UP_FAULT)/rtl/output_queue.sv
	test "$$(grep -c "_pointer <= '0;" $(POWER_UP_FAULT)/rtl/output_queue.sv)" -eq 0
	printf '%s\n' $(POWER_UP_MODELS) $(patsubst rtl/%,$(POWER_UP_FAULT)/rtl/%,$(POWER_UP_FILES)) \
	  tb/demod_tb.sv > $(POWER_UP_FAULT)/files.f
	@printf '%s %s %s\n' $(POWER_UP_RUNS) $(POWER_UP_ZERO_RUNS) | POWER_UP_UNITS="$(POWER_UP_UNITS)" \
	  xargs -P $(POWER_UP_JOBS) -L 1 sh -c ' \
	  if [ "$$0" = zero ]; then \
	    tests/power_up/run.sh $(POWER_UP_FAULT)/files.f $(POWER_UP_FAULT) $$0 $$1 $$2 > $(POWER_UP_FAULT)/$$1_$$2_zero.log; \
	  else \
	    checks/expect_fail.sh $(POWER_UP_FAULT)/$$1_$$2_seed$$0.log "BENCH FAIL" \
	      tests/power_up/run.sh $(POWER_UP_FAULT)/files.f $(POWER_UP_FAULT) $$0 $$1 $$2 > $(POWER_UP_FAULT)/$$1_$$2_seed$$0.txt; \
	  fi'; \
	  status=$$?; \
	  for verdict in $(POWER_UP_FAULT)/*_seed*.txt; do cut -c 1-150 $$verdict; done; \
	  cat $(POWER_UP_FAULT)/*_zero.log; \
	  test $$status -eq 0

# reset_core from X in four states, with a probe that prints each output group as it turns X or
# clears. The testbench fails from X, so only the probe's lines are judged.
power-up-trace:
	@test -n "$(FLOW_HOME)" || { echo "power-up-trace: FLOW_HOME is not set"; exit 1; }
	rm -rf $(POWER_UP_WORK)/trace && mkdir -p $(POWER_UP_WORK)/trace
	$(POWER_UP_WRITE_MODELS)
	printf '%s\n' $(POWER_UP_MODELS) $(POWER_UP_FILES) tb/demod_tb.sv tests/power_up/power_up_probe.sv \
	  > $(POWER_UP_WORK)/trace/files.f
	@printf '%s\n' $(POWER_UP_GRADES) | xargs -P 2 -I GRADE sh -c ' \
	  SIMULATION_THREADS=2 tools/simulate.sh $(POWER_UP_WORK)/trace/GRADE demod_tb $(POWER_UP_WORK)/trace/files.f \
	    +test=reset_core +period_ns=GRADE; \
	  grep "^PROBE" $(POWER_UP_WORK)/trace/GRADE/simulation.log > $(POWER_UP_WORK)/trace/GRADE.txt'; \
	  for grade in $(POWER_UP_GRADES); do \
	    echo "reset_core at $$grade ns from X: $$(grep 'failures in all' $(POWER_UP_WORK)/trace/$$grade/simulation.log)"; \
	    cat $(POWER_UP_WORK)/trace/$$grade.txt; \
	    grep -q 'PROBE first output check' $(POWER_UP_WORK)/trace/$$grade.txt || exit 1; \
	  done
