# Frames whose FFT output follows the frame before within a few cycles: the cases close_frames,
# close_loops, short_prefix, short_warmup and close_realign in the locked testbench at both core
# periods, on the sources and on two copies that must fail.
# - unmended.patch takes the pilot unit, detector, loop sums, loops and interpolator back to before
#   each frame got its own fields, sums and history rows; the first four cases must fail on it. It is
#   written by 'git diff -R 5337fb1' on those five files at the commit that added close_realign, and
#   by diff -u for rtl/demod.sv with its loop_capture lines taken out.
# - unmended_stale.patch takes out the stale frame of the pilot unit (a frame whose FFT output began
#   before the re-alignment of the frame before then counts as an observation of its old phase);
#   close_realign must fail on it. It is written by 'git diff -R' on rtl/pilot_unit.sv before that
#   commit.
FRAMES_WORK := build/frames
FRAMES_CASES := close_frames close_loops short_prefix short_warmup
FRAMES_STALE_CASES := close_realign
FRAMES_GRADES := 0.833 0.943
FRAMES_MODELS = $(FRAMES_WORK)/models/fakeram7_256x32.v $(FRAMES_WORK)/models/fakeram7_256x256.v \
  $(FRAMES_WORK)/models/fakeram_256x128.v rtl/fakeram7_128x64_model.sv $(wildcard tb/models/*.sv)
FRAMES_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FRAMES_WRITE_MODELS = python3 -c 'import sys; sys.path.insert(0, "checks"); import sim_models, pathlib, os; \
  sim_models.write_memory_models(pathlib.Path("$(FRAMES_WORK)/models"), os.environ["FLOW_HOME"])'

.PHONY: frames frames-faults

frames:
	@test -n "$(FLOW_HOME)" || { echo "frames: FLOW_HOME is not set, so the memory models cannot be found"; exit 1; }
	rm -rf $(FRAMES_WORK)/sources && mkdir -p $(FRAMES_WORK)/sources
	$(FRAMES_WRITE_MODELS)
	printf '%s\n' $(FRAMES_MODELS) $(FRAMES_FILES) tb/demod_tb.sv > $(FRAMES_WORK)/sources/files.f
	set -e; for case in $(FRAMES_CASES) $(FRAMES_STALE_CASES); do for ns in $(FRAMES_GRADES); do \
	  tests/frames/run_case.sh $(FRAMES_WORK)/sources $(FRAMES_WORK)/sources/files.f $$case $$ns; \
	  echo "$$case at $$ns ns on the sources: BENCH PASS"; \
	done; done

frames-faults:
	@test -n "$(FLOW_HOME)" || { echo "frames-faults: FLOW_HOME is not set"; exit 1; }
	rm -rf $(FRAMES_WORK)/unmended && mkdir -p $(FRAMES_WORK)/unmended
	$(FRAMES_WRITE_MODELS)
	cp -r rtl $(FRAMES_WORK)/unmended/rtl
	patch -s -d $(FRAMES_WORK)/unmended -p1 < tests/frames/unmended.patch
	printf '%s\n' $(FRAMES_MODELS) $(patsubst rtl/%,$(FRAMES_WORK)/unmended/rtl/%,$(FRAMES_FILES)) \
	  tb/demod_tb.sv > $(FRAMES_WORK)/unmended/files.f
	set -e; for case in $(FRAMES_CASES); do for ns in $(FRAMES_GRADES); do \
	  checks/expect_fail.sh $(FRAMES_WORK)/unmended/$${case}_$$ns.log "BENCH FAIL" \
	    tests/frames/run_case.sh $(FRAMES_WORK)/unmended $(FRAMES_WORK)/unmended/files.f $$case $$ns > /dev/null; \
	  echo "$$case at $$ns ns on the unmended copy: BENCH FAIL, as it must"; \
	done; done
	rm -rf $(FRAMES_WORK)/stale && mkdir -p $(FRAMES_WORK)/stale
	cp -r rtl $(FRAMES_WORK)/stale/rtl
	patch -s -d $(FRAMES_WORK)/stale -p1 < tests/frames/unmended_stale.patch
	printf '%s\n' $(FRAMES_MODELS) $(patsubst rtl/%,$(FRAMES_WORK)/stale/rtl/%,$(FRAMES_FILES)) \
	  tb/demod_tb.sv > $(FRAMES_WORK)/stale/files.f
	set -e; for case in $(FRAMES_STALE_CASES); do for ns in $(FRAMES_GRADES); do \
	  checks/expect_fail.sh $(FRAMES_WORK)/stale/$${case}_$$ns.log "BENCH FAIL" \
	    tests/frames/run_case.sh $(FRAMES_WORK)/stale $(FRAMES_WORK)/stale/files.f $$case $$ns > /dev/null; \
	  echo "$$case at $$ns ns on the copy without stale frames: BENCH FAIL, as it must"; \
	done; done
