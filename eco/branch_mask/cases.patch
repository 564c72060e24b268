diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8fbd3e8..93d2985 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,9 +9,10 @@ import numpy
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 import demod_model as model
-from demod_model import (ADDRESS_COUNT, ADDRESS_ID, ADDRESS_LOOP, ADDRESS_OMEGA_TAU, ADDRESS_OMEGA_THETA,
-                         ADDRESS_SCALE, ADDRESS_STATUS, ADDRESS_TAU, ADDRESS_THETA, ADDRESS_WEIGHT, CORE_PER_SAMPLE,
-                         CORE_RESET, CORE_RESET_AT, READ, READ_UNCHECKED, REGISTER_RESET, SAMPLE_RESET, STALL, WRITE)
+from demod_model import (ADDRESS_BRANCH, ADDRESS_COUNT, ADDRESS_ID, ADDRESS_LOOP, ADDRESS_OMEGA_TAU,
+                         ADDRESS_OMEGA_THETA, ADDRESS_SCALE, ADDRESS_STATUS, ADDRESS_TAU, ADDRESS_THETA, ADDRESS_WEIGHT,
+                         CORE_PER_SAMPLE, CORE_RESET, CORE_RESET_AT, READ, READ_UNCHECKED, REGISTER_RESET,
+                         SAMPLE_RESET, STALL, WRITE)
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -21,17 +22,23 @@ LEAD_CYCLES = 64
 TAIL_CYCLES = 800
 RMS = 2048.0
 ACCESS_CYCLES = 30
-LIVE_REGISTERS = (ADDRESS_COUNT, ADDRESS_THETA, ADDRESS_TAU, ADDRESS_OMEGA_THETA, ADDRESS_OMEGA_TAU)
+LIVE_REGISTERS = (ADDRESS_COUNT, ADDRESS_THETA, ADDRESS_TAU, ADDRESS_OMEGA_THETA, ADDRESS_OMEGA_TAU, ADDRESS_BRANCH)
+INTERFERED_BRANCH = 3
+
+# a write issued this long after a start reaches the core after the start is accepted, so it takes
+# effect from the following start
+WRITE_AFTER_START = 12
 
 
 class Symbol:
-    def __init__(self, tx, prefix=64, start=True, length=FRAME, gain=1.0, noise=True):
+    def __init__(self, tx, prefix=64, start=True, length=FRAME, gain=1.0, noise=True, interference=0.0):
         self.tx = tx
         self.prefix = prefix
         self.start = start
         self.length = length
         self.gain = gain
         self.noise = noise
+        self.interference = interference
         self.cycle = None
 
 
@@ -92,6 +99,11 @@ def received(run, channel, symbol):
     signed = numpy.where(numpy.arange(FRAME) < 256, numpy.arange(FRAME), numpy.arange(FRAME) - FRAME)
     drift = numpy.exp(1j * (run.phase_ramp * symbol.tx + run.timing_ramp * symbol.tx * signed))
     spectrum = channel.response(symbol.tx) * data * drift * symbol.gain
+    if symbol.interference:
+        # complex Gaussian of the given power per carrier, against a mean signal power of 1
+        random = numpy.random.RandomState([run.seed, 4, symbol.tx])
+        jam = random.normal(size=(2, FRAME)) * math.sqrt(symbol.interference / 2)
+        spectrum[INTERFERED_BRANCH] += jam[0] + 1j * jam[1]
     amplitude = run.rms * math.sqrt(2 * FRAME)
     waveform = numpy.fft.ifft(spectrum, axis=1) * amplitude
     if symbol.noise:
@@ -148,7 +160,8 @@ def check_placement(rows, events):
         if event.kind == STALL:
             continue
         nearest = min(abs(event.cycle - start) for start in starts)
-        if nearest < 100:
+        after_start = event.kind == WRITE and nearest >= WRITE_AFTER_START and event.cycle - nearest in starts
+        if nearest < 100 and not after_start:
             raise ValueError(f"event at cycle {event.cycle} is {nearest} cycles from a start")
         following = [start for start in starts if start > event.cycle]
         if event.kind in (CORE_RESET, CORE_RESET_AT, SAMPLE_RESET):
@@ -397,8 +410,160 @@ def reset_bypass():
     return Run("reset_bypass", 112, symbols, events)
 
 
+def branch_interference():
+    symbols = plain(18, interference=100.0)
+    symbols[0].prefix = 300
+    events = [
+        (0, -200, WRITE, ADDRESS_BRANCH, 0x7, 0),
+        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
+        (5, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (12, 300, READ, ADDRESS_STATUS, 0, 0),
+        (16, 220, READ, ADDRESS_THETA, 0, 0),
+        (16, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
+        (16, 300, READ, ADDRESS_OMEGA_TAU, 0, 0),
+    ]
+    return Run("branch_interference", 113, symbols, events, rms=1024.0)
+
+
+def branch_off():
+    # Every branch is out for symbols 11 to 14, where the early start of symbol 12 spoils the frame
+    # of symbol 11, and held off for symbols 15 to 22. A phase ramp gives the loops a drift to coast
+    # on. At the end the start of symbol 24 is dropped, and the offset of symbol 25 outlives the
+    # disabled symbol 26 and re-aligns symbol 27.
+    symbols = plain(30)
+    symbols[11].length = 492
+    symbols[12].prefix = 0
+    symbols[24].start = False
+    events = [
+        (10, 150, WRITE, ADDRESS_BRANCH, 0x0, 0),
+        (11, 220, READ, ADDRESS_THETA, 0, 0),
+        (11, 250, READ, ADDRESS_OMEGA_THETA, 0, 0),
+        (11, 280, READ, ADDRESS_BRANCH, 0, 0),
+        (13, 220, READ, ADDRESS_THETA, 0, 0),
+        (13, 260, READ, ADDRESS_TAU, 0, 0),
+        (13, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (14, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
+        (14, 220, READ, ADDRESS_THETA, 0, 0),
+        (14, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
+        (14, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (16, 300, READ, ADDRESS_STATUS, 0, 0),
+        (19, 220, READ, ADDRESS_THETA, 0, 0),
+        (19, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
+        (19, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (23, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (23, 300, READ, ADDRESS_STATUS, 0, 0),
+        (25, 150, WRITE, ADDRESS_BRANCH, 0x0, 0),
+        (26, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
+        (29, 300, READ, ADDRESS_STATUS, 0, 0),
+    ]
+    return Run("branch_off", 114, symbols, events, phase_ramp=0.05)
+
+
+def branch_return():
+    # Branch 3 is masked from symbol 8, jammed in symbols 9 to 12 and enabled again from symbol 14.
+    # The early start of symbol 18 spoils the frame of symbol 17, which adds nothing to the hold-off,
+    # so branch 3 is combined again from symbol 23.
+    symbols = plain(26)
+    for symbol in symbols[9:13]:
+        symbol.interference = 100.0
+    symbols[17].length = 492
+    symbols[18].prefix = 0
+    events = [
+        (0, 300, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
+        (7, 150, WRITE, ADDRESS_BRANCH, 0x7, 0),
+        (13, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
+        (24, 300, READ, ADDRESS_STATUS, 0, 0),
+    ]
+    for index in range(7, 26):
+        if index != 18:
+            events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
+    return Run("branch_return", 115, symbols, events, rms=1024.0)
+
+
+def branch_switch():
+    # ENABLE is 0xE from symbol 9, 0xA from 10, 0xF from 11, 0x5 from 18 and 0xF from 19, so the
+    # effective mask goes 0xF, 0xE, 0xA, 0x5 and 0xF from symbols 8, 9, 10, 18 and 26. Writes just
+    # after a start take effect from the following one.
+    events = [
+        (0, 300, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
+        (8, 150, WRITE, ADDRESS_BRANCH, 0xE, 0),
+        (9, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xA, 0),
+        (10, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xF, 0),
+        (17, 150, WRITE, ADDRESS_BRANCH, 0x5, 0),
+        (18, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xF, 0),
+    ]
+    for index in range(8, 29):
+        events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
+    return Run("branch_switch", 116, plain(29), events)
+
+
+def branch_reset():
+    # The core reset in symbol 15 meets branch 0 disabled and branch 3 held off, and the first frame
+    # after it is at pilot phase 0, so output resumes without a re-alignment.
+    symbols = plain(26)
+    symbols[0].prefix = 300
+    symbols[15].prefix = 1000
+    reset_length = 200
+    last = 200 + int(reset_length / CORE_PER_SAMPLE)
+    events = [
+        (0, -200, WRITE, ADDRESS_BRANCH, 0x7, 0),
+        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
+        # the write of 0x3 is dropped by the register reset, or overwritten before the next start
+        (5, 200, WRITE, ADDRESS_BRANCH, 0x3, 0),
+        (5, 204, REGISTER_RESET, 0, 0, 4),
+        (5, 205, WRITE, ADDRESS_BRANCH, 0xE, 0),
+        (5, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (7, 260, READ, ADDRESS_BRANCH, 0, 0),
+        # the zero-filled frame of symbol 9 is bad, so it adds nothing to the hold-off of branch 3
+        (9, 250, SAMPLE_RESET, 0, 0, 20),
+        (9, 270, READ, ADDRESS_BRANCH, 0, 0),
+    ]
+    for index in range(10, 15):
+        events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
+    events += [
+        (15, -250, READ, ADDRESS_BRANCH, 0, 0),
+        (15, 200, CORE_RESET, 0, 0, reset_length),
+        (15, 210, READ, ADDRESS_BRANCH, 0, 0),
+        (15, last, WRITE, ADDRESS_BRANCH, 0xD, 0),
+        (15, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (15, 340, READ, ADDRESS_WEIGHT, 0, 0),
+        (17, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (18, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (24, 260, READ, ADDRESS_BRANCH, 0, 0),
+    ]
+    return Run("branch_reset", 117, symbols, events)
+
+
+def branch_hold():
+    # Every branch is disabled from before traffic and enabled from symbol 4, so all four are held
+    # off together. The early start of symbol 7 spoils the frame of symbol 6, which adds nothing to
+    # the hold-off, so the mask goes from 0x0 to 0xF at symbol 13. The short prefix of symbol 14
+    # brings the start of frame 13 before the grid of frame 12 is complete. The drift terms are
+    # still 0 there, so the timing of the loop update cannot move the phase of frame 13.
+    symbols = plain(17)
+    symbols[0].prefix = 300
+    symbols[6].length = 492
+    symbols[7].prefix = 0
+    symbols[14].prefix = 40
+    events = [
+        (0, -200, WRITE, ADDRESS_BRANCH, 0x0, 0),
+        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
+        (3, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
+        (5, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (8, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (12, 220, READ, ADDRESS_THETA, 0, 0),
+        (12, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
+        (12, 300, READ, ADDRESS_BRANCH, 0, 0),
+        (13, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (15, 260, READ, ADDRESS_BRANCH, 0, 0),
+        (16, 300, READ, ADDRESS_STATUS, 0, 0),
+    ]
+    return Run("branch_hold", 118, symbols, events)
+
+
 RUNS = [workload, backpressure, reset_core, reset_sample, reset_reg, framing, registers, full_scale, ramps,
-        overrun, phase_start, reset_bypass]
+        overrun, phase_start, reset_bypass, branch_interference, branch_off, branch_return, branch_switch, branch_reset,
+        branch_hold]
 
 
 def main():
@@ -425,12 +590,12 @@ def main():
             for name, text in files.items():
                 (folder / name).write_text(text)
         evm = error_vector_magnitude(result, rows, run, sent)
-        print(f"{run.name:13s} frames {frame_count(rows):3d}  output frames {len(result.output_frames):3d}  "
+        print(f"{run.name:19s} frames {frame_count(rows):3d}  output frames {len(result.output_frames):3d}  "
               f"error updates {len(result.errors):3d}  evm {evm:7.2f} dB")
         if run.phase_ramp or run.timing_ramp:
             unit = (1 << 24) / (2 * math.pi)
             loops = result.loops
-            print(f"{'':13s} omega_theta {loops.omega_theta} for a ramp of {run.phase_ramp * unit:.0f}, "
+            print(f"{'':19s} omega_theta {loops.omega_theta} for a ramp of {run.phase_ramp * unit:.0f}, "
                   f"omega_tau {loops.omega_tau} for a ramp of {run.timing_ramp * unit:.0f}")
     return 1 if differences else 0
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b78082b..41bed0e 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -2,7 +2,7 @@
 Test cases
 ==========
 
-Each folder holds one testbench run (plusarg ``+test=NAME``). The files are written by ``model/gen_cases.py`` from the bit-exact model of ``demod`` and are committed with it. ``python3 model/gen_cases.py`` rewrites them, and ``python3 model/gen_cases.py --check`` regenerates them in memory and exits with 1 if any file differs by a byte. Seeds are fixed.
+Each folder holds one test case (plusarg ``+test=NAME``). The files are written by ``model/gen_cases.py`` from the bit-exact model of ``demod`` and are committed with it. ``python3 model/gen_cases.py`` rewrites them, and ``python3 model/gen_cases.py --check`` regenerates them in memory and exits with 1 if any file differs by a byte. Seeds are fixed.
 
 Files
 =====
@@ -75,19 +75,20 @@ Placement rules
 The expected data is exact at the level of frames only because the generator keeps these rules, and it stops with an error when a run breaks one:
 
 * Resets and register accesses are placed at least 100 sample cycles from any ``in_sym_start``. Core and sample resets are released at least 50 sample cycles before the next start.
+* A register write may also follow a start by 12 to 99 sample cycles. It reaches the core after that start is accepted, so it takes effect from the following start.
 * A sample reset that cuts a frame is released at least 50 sample cycles before the model's end of the zero fill, or at least 50 sample cycles after the loop update that the fill releases, which the model places 296 core cycles after the fill's end. In the second case no entry joins the frame, which closes on a zero sample, and the update is not shown.
 * A register write completes before the next start, so it takes effect from the first accepted start after its cycle.
-* Reads of ``COUNT``, ``THETA``, ``TAU`` and ``OMEGA_*`` are at least 200 sample cycles from the start and the end of a frame at the input.
-* The symbol period is at least 576 sample cycles (prefix 64), except for one short symbol in the ``registers`` run, which is placed in the warm-up where the drift terms are still 0.
+* Reads of ``COUNT``, ``THETA``, ``TAU``, ``OMEGA_*`` and ``BRANCH`` are at least 200 sample cycles from the start and the end of a frame at the input.
+* The symbol period is at least 576 sample cycles (prefix 64), except for one short symbol in the ``registers`` run, which is placed in the warm-up where the drift terms are still 0, and one in the ``branch_hold`` run, which follows frames with every branch held off since reset, where the drift terms are also still 0.
 * A core reset of kind 0x03 never falls while an output frame may still be combined. A core reset of kind 0x08 is placed two sample cycles after the last sample of frame ``n + 1`` with ``data`` 238, so that it falls in the cycle of the last history read of output frame ``n`` (block specification, Schedule and latencies). The model then lists no carrier of frame ``n``, drops its error report, and restarts as for any core reset.
 * A ``STATUS`` or ``COUNT`` read is never placed where the ``WARM`` bit or the output frame count could change during the frame at the input of the FFT output in flight.
 
-The model treats the processing of frame ``n`` (pilot history and ages, phase detection and re-alignment, loop update, output decision and the output frame count of ``COUNT``) as one step at the end of its FFT output, which is the end of the input of frame ``n + 1``. ``STATUS.SHORT_PERIOD`` is set when the short frame closes. ``OMEGA_THETA`` and ``OMEGA_TAU`` read as 24-bit two's complement in bits 23:0 with bits 31:24 zero.
+The model treats the processing of frame ``n`` (hold-off counts, pilot history and ages, phase detection and re-alignment, loop update, output decision, the output frame count of ``COUNT`` and ``BRANCH.ACTIVE``) as one step at the end of its FFT output, which is the end of the input of frame ``n + 1``. ``STATUS.SHORT_PERIOD`` is set when the short frame closes. ``OMEGA_THETA`` and ``OMEGA_TAU`` read as 24-bit two's complement in bits 23:0 with bits 31:24 zero.
 
 Runs
 ====
 
-EVM is the error vector magnitude of the output carriers (scaled by 2^-13) against the transmitted symbols, pilots included. The channel is a random multipath of six taps within 24 samples per branch, each tap turning slowly, with an SNR of 30 dB per branch and an input level of 2048 rms per component.
+EVM is the error vector magnitude of the output carriers (scaled by 2^-13) against the transmitted symbols, pilots included. The channel is a random multipath of six taps within 24 samples per branch, each tap turning slowly, with an SNR of 30 dB per branch and an input level of 2048 rms per component. Where a run jams branch 3, it adds complex Gaussian interference of 100 times the mean signal power per carrier, and the input level is 1024 rms, so that the jammed branch is clipped in about one sample in a thousand.
 
 .. list-table::
    :header-rows: 1
@@ -157,5 +158,62 @@ EVM is the error vector magnitude of the output carriers (scaled by 2^-13) again
      - 4
      - -31.0
      - run with ``+scan_mode=1``, so ``scan_mode`` is held at 1 and the reset synchronizers are bypassed: a register reset during a write of ``LOOP``, a sample reset in symbol 8, and a core reset in symbol 11 with a read of ``WEIGHT`` during it and a write in its last cycle
+   * - ``branch_interference``
+     - 18
+     - 10
+     - -28.6
+     - branch 3 jammed in every symbol and ``BRANCH`` 0x7 from before the first start, ``WEIGHT.SHIFT`` 12, ``STATUS`` read without ``REALIGNED``, loop states read
+   * - ``branch_off``
+     - 29
+     - 16
+     - -2.0
+     - ``BRANCH`` 0x0 for symbols 11 to 14, whose frames are output as zeros while the loops coast on a phase ramp (``THETA`` and the drift terms read), an early start that spoils symbol 11, zeros through the hold-off to symbol 22 after 0xF is written again, and a dropped start (symbol 24) whose offset outlives a disabled symbol and re-aligns symbol 27
+   * - ``branch_return``
+     - 26
+     - 16
+     - -28.5
+     - branch 3 masked from symbol 8, jammed in symbols 9 to 12 and enabled again from symbol 14, an early start that spoils symbol 17 during its hold-off, ``BRANCH`` read in every symbol until branch 3 is combined again from symbol 23
+   * - ``branch_switch``
+     - 29
+     - 21
+     - -28.7
+     - the effective mask changes between consecutive output frames from 0xF to 0xE, 0xA, 0x5 and 0xF, with writes in mid-frame and 12 sample cycles after a start, ``BRANCH`` read in every symbol
+   * - ``branch_reset``
+     - 26
+     - 8
+     - -26.7
+     - ``BRANCH`` 0x7, a register reset during a write of ``BRANCH`` with a queued write, a sample reset in symbol 9 during the hold-off of branch 3, and a core reset in symbol 15 with branch 0 disabled and branch 3 held off, ``BRANCH`` read before, during and right after it, then output from symbol 23 with ``BRANCH`` 0xD written in the last cycle of the reset
+   * - ``branch_hold``
+     - 17
+     - 5
+     - -4.0
+     - ``BRANCH`` 0x0 from before traffic and 0xF from symbol 4, so all four branches are held off together, an early start that spoils symbol 6 during the hold-off, output frames 11 and 12 as zeros and branches combined from symbol 13, whose start comes before the grid of frame 12 is complete because symbol 14 has a prefix of 40, ``BRANCH`` read through the hold-off
+
+In the ``overrun`` run the frame that is cut is listed in full, and the testbench accepts any prefix of it followed by carrier 0 of the next frame. A core reset allows the same for the frame that is partly transferred or offered when the reset falls, and for no other. The EVM of ``full_scale`` is not a quality figure, because the zero symbol and the tiny symbols leave the channel estimate wrong on purpose. Nor is that of ``branch_off`` or ``branch_hold``, some of whose output frames are zeros by design.
+
+Chained runs
+============
+
+A run can name several cases, separated by commas (``+test=reset_reg,branch_reset``). The first case runs as it does alone. When it is complete, ``rst_core_n``, ``rst_sample_n`` and ``rst_reg_n`` are held low together for 16 sample cycles, the testbench clears its own checking state and reads the files of the next case, and the resets are released in the order and after the clock edges of power-up. The next case then starts from its cycle 0 as if from power-up, because a core reset restarts the whole data path, the loops, the registers and the history, and a sample reset clears the error reports. The three clocks then stand in other phases than at power-up. The placement rules keep every checked value independent of these phases, and only the core cycle count of the case moves, by a few cycles.
 
-In the ``overrun`` run the frame that is cut is listed in full, and the testbench accepts any prefix of it followed by carrier 0 of the next frame. A core reset allows the same for the frame that is partly transferred or offered when the reset falls, and for no other. The EVM of ``full_scale`` is not a quality figure, because the zero symbol and the tiny symbols leave the channel estimate wrong on purpose.
+A failing case ends the run, which names it before ``BENCH FAIL``. ``BENCH PASS`` is printed once, after the last case, and ``FIGURE symbol_cycles`` is the largest over all cases of the run.
+
+Six runs of the bench go on with a branch-mask case in this way, so that the bench keeps twelve runs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - First case
+     - Second case
+   * - ``reset_reg``
+     - ``branch_reset``
+   * - ``framing``
+     - ``branch_hold``
+   * - ``full_scale``
+     - ``branch_switch``
+   * - ``ramps``
+     - ``branch_interference``
+   * - ``overrun``
+     - ``branch_off``
+   * - ``phase_start``
+     - ``branch_return``
