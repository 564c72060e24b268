# Sub-cycle core reset pulses under sample traffic: the whole block, with its assertions, for each
# seed at both core periods, and at each core period a run in which core resets, then one in which
# sample resets, cut error reports on their way to err_phase and err_timing. The sources come from
# RESET_PULSE_RTL.
RESET_PULSE_RTL ?= rtl
RESET_PULSE_WORK ?= build/reset_pulse/run
RESET_PULSE_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_PULSE_PERIODS ?= 0.833 0.943
RESET_PULSE_JOBS := 4
RESET_PULSE_FAULTS := build/reset_pulse/faults

# The memory copies store the written word, which the kit's models OR into the old one, so that the
# pilots and the channel estimate come out right and the block warms up after each pulse.
RESET_PULSE_MODELS = $(RESET_PULSE_WORK)/models/fakeram7_256x32.v $(RESET_PULSE_WORK)/models/fakeram7_256x256.v \
  $(RESET_PULSE_WORK)/models/fakeram_256x128.v $(RESET_PULSE_RTL)/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
RESET_PULSE_WRITE_MODELS = python3 -c 'import sys; sys.path.insert(0, "checks"); import sim_models, pathlib, os; \
  sim_models.write_memory_models(pathlib.Path("$(RESET_PULSE_WORK)/models"), os.environ["FLOW_HOME"])'
RESET_PULSE_SOURCES = $(patsubst rtl/%,$(RESET_PULSE_RTL)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# one line per run: seed, core period, and for the error report runs the reset that cuts a report
RESET_PULSE_REPORTS ?= core sample
RESET_PULSE_RUNS = $(foreach seed,$(RESET_PULSE_SEEDS),$(foreach period,$(RESET_PULSE_PERIODS),$(seed) $(period)))
RESET_PULSE_REPORT_RUNS = $(foreach period,$(RESET_PULSE_PERIODS),$(foreach reset,$(RESET_PULSE_REPORTS),$(period) $(reset)))

.PHONY: reset-pulse reset-pulse-faults

reset-pulse:
	@test -n "$(FLOW_HOME)" || { echo "reset-pulse: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	rm -rf $(RESET_PULSE_WORK) && mkdir -p $(RESET_PULSE_WORK)
	$(RESET_PULSE_WRITE_MODELS)
	printf '%s\n' $(RESET_PULSE_MODELS) $(RESET_PULSE_SOURCES) tests/reset_pulse/reset_pulse_tb.sv \
	  > $(RESET_PULSE_WORK)/files.f
	@{ $(if $(RESET_PULSE_RUNS),printf '%s %s\n' $(RESET_PULSE_RUNS);) \
	  $(if $(RESET_PULSE_REPORT_RUNS),printf '1 %s +report_reset=%s +pulses=0 +late=0\n' $(RESET_PULSE_REPORT_RUNS);) } \
	  | xargs -P $(RESET_PULSE_JOBS) -L 1 tests/reset_pulse/run.sh $(RESET_PULSE_WORK)/files.f $(RESET_PULSE_WORK) \
	  | tee $(RESET_PULSE_WORK)/results.txt; \
	  runs=$$(( $(words $(RESET_PULSE_RUNS)) / 2 + $(words $(RESET_PULSE_REPORT_RUNS)) / 2 )); \
	  passed=$$(grep -c '  pass  ' $(RESET_PULSE_WORK)/results.txt); \
	  echo "reset-pulse: $$passed passed, $$((runs - passed)) failed"; \
	  test $$passed -eq $$runs

# The pulse runs on a framer whose assertion four_branches has lost its reset guard, which the
# pulses must fail; one run without pulses on a framer that drops the third branch of each sample,
# in which the guarded assertion must fire; and the error report runs on an error report crossing
# whose sample side takes a report at the first edge of a reset, which they must fail.
reset-pulse-faults:
	rm -rf $(RESET_PULSE_FAULTS) && mkdir -p $(RESET_PULSE_FAULTS)/unguarded $(RESET_PULSE_FAULTS)/lost_branch \
	  $(RESET_PULSE_FAULTS)/late_report
	cp -r rtl $(RESET_PULSE_FAULTS)/unguarded/rtl
	sed -i "s/^    .past(rst_n) && .past(rst_n, 2) && .past(rst_n, 3) && .past(rst_n, 4)$$/    1'b1/" \
	  $(RESET_PULSE_FAULTS)/unguarded/rtl/framer.sv
	grep -qx "    1'b1" $(RESET_PULSE_FAULTS)/unguarded/rtl/framer.sv
	checks/expect_fail.sh $(RESET_PULSE_FAULTS)/unguarded.log "four_branches" \
	  $(MAKE) --no-print-directory reset-pulse RESET_PULSE_RTL=$(RESET_PULSE_FAULTS)/unguarded/rtl \
	  RESET_PULSE_WORK=$(RESET_PULSE_FAULTS)/unguarded/run RESET_PULSE_REPORTS=
	cp -r rtl $(RESET_PULSE_FAULTS)/lost_branch/rtl
	sed -i "s/sample_valid <= busy ? member : join_frame;/sample_valid <= busy ? member \&\& branch != 2'd2 : join_frame;/" \
	  $(RESET_PULSE_FAULTS)/lost_branch/rtl/framer.sv
	grep -q "member && branch != 2'd2" $(RESET_PULSE_FAULTS)/lost_branch/rtl/framer.sv
	checks/expect_fail.sh $(RESET_PULSE_FAULTS)/lost_branch.log "four_branches" \
	  env RESET_PULSE_PLUSARGS='+pulses=0 +late=0 +symbols=2' $(MAKE) --no-print-directory reset-pulse \
	  RESET_PULSE_RTL=$(RESET_PULSE_FAULTS)/lost_branch/rtl RESET_PULSE_WORK=$(RESET_PULSE_FAULTS)/lost_branch/run \
	  RESET_PULSE_SEEDS=1 RESET_PULSE_PERIODS=0.833 RESET_PULSE_REPORTS=
	cp -r rtl $(RESET_PULSE_FAULTS)/late_report/rtl
	sed -i "s/^  assign take = request_seen & !acknowledge & sample_rst_n & core_rst_sample_n;$$/  assign take = request_seen \& !acknowledge;/" \
	  $(RESET_PULSE_FAULTS)/late_report/rtl/error_report.sv
	grep -qx "  assign take = request_seen & !acknowledge;" $(RESET_PULSE_FAULTS)/late_report/rtl/error_report.sv
	checks/expect_fail.sh $(RESET_PULSE_FAULTS)/late_report.log "took report" \
	  $(MAKE) --no-print-directory reset-pulse RESET_PULSE_RTL=$(RESET_PULSE_FAULTS)/late_report/rtl \
	  RESET_PULSE_WORK=$(RESET_PULSE_FAULTS)/late_report/run RESET_PULSE_SEEDS=
