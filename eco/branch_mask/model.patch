diff --git a/model/demod_model.py b/model/demod_model.py
index c3df9d4..5c696cb 100644
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -201,9 +201,11 @@ def observation(y, k, bits=WORD_BITS):
     return tuple(sat(sign * (value - (value >> 2)), bits) for value in y)
 
 
-def phase_sums(branch_carriers):
+def phase_sums(branch_carriers, enable=0xF):
     sums = [0, 0, 0, 0]
-    for carriers in branch_carriers:
+    for branch, carriers in enumerate(branch_carriers):
+        if not enable >> branch & 1:
+            continue
         for k in range(0, FRAME, 3):
             i, q = carriers[k]
             sums[(k % 12) // 3] += i * i + q * q
@@ -422,6 +424,7 @@ ADDRESS_THETA = 0x06
 ADDRESS_TAU = 0x07
 ADDRESS_OMEGA_THETA = 0x08
 ADDRESS_OMEGA_TAU = 0x09
+ADDRESS_BRANCH = 0x0A
 
 WRITE = 0x01
 READ = 0x02
@@ -435,6 +438,8 @@ CORE_RESET_AT = 0x08
 RESET_SCALE = 0x01F
 RESET_LOOP = 0x322
 RESET_WEIGHT = 0x10
+RESET_ENABLE = 0xF
+HOLD_OFF_FRAMES = 8
 
 # combining starts 20 to 400 core cycles after a frame is processed; overrun and reset checks use both bounds
 GRID_EARLIEST = 20
@@ -488,7 +493,7 @@ class Frame:
     def __init__(self, n, p, fields, short, cycle, sequence):
         self.n = n
         self.p = p
-        self.scale, self.loop, self.weight = fields
+        self.scale, self.loop, self.weight, self.enable = fields
         self.short = short
         self.start_cycle = cycle
         self.sequence = sequence
@@ -545,6 +550,9 @@ class Demodulator:
         self.scale = RESET_SCALE
         self.loop = RESET_LOOP
         self.weight = RESET_WEIGHT
+        self.enable = RESET_ENABLE
+        self.active = RESET_ENABLE
+        self.hold_off = [HOLD_OFF_FRAMES] * BRANCHES
         self.status = 0
         self.symbol = 0
         self.phase = 0
@@ -590,6 +598,8 @@ class Demodulator:
             return self.loops.omega_theta & PHASE_MASK
         if address == ADDRESS_OMEGA_TAU:
             return self.loops.omega_tau & PHASE_MASK
+        if address == ADDRESS_BRANCH:
+            return self.enable | (self.active << 8)
         return 0
 
     def write_register(self, address, data):
@@ -601,6 +611,8 @@ class Demodulator:
             self.weight = data & 0x3F
         elif address == ADDRESS_STATUS:
             self.status &= ~data & 0x1F
+        elif address == ADDRESS_BRANCH:
+            self.enable = data & 0xF
 
     # events
 
@@ -719,7 +731,7 @@ class Demodulator:
             self.pending.theta = self.loops.theta
             self.pending.tau = self.loops.tau
         self._check_overrun(cycle)
-        fields = (self.scale, self.loop, self.weight)
+        fields = (self.scale, self.loop, self.weight, self.enable)
         self.open_frame = Frame(self.symbol, self.phase, fields, short, cycle, self.sequence)
         self.sequence += 1
         self.symbol = (self.symbol + 1) % 256
@@ -770,15 +782,28 @@ class Demodulator:
 
     def _commit(self, frame, in_flight, cycle):
         self.last_commit = (frame.sequence, cycle, len(self.errors), self.visible_report)
+        effective = self._hold_off(frame)
         if not frame.bad:
-            self._process(frame, in_flight, cycle)
+            self._process(frame, in_flight, cycle, effective)
         self.loops.advance()
+        self.active = effective
         self._settle_reads()
 
-    def _process(self, frame, in_flight, cycle):
+    def _hold_off(self, frame):
+        effective = 0
+        for b in range(BRANCHES):
+            if not frame.enable >> b & 1:
+                self.hold_off[b] = 0
+            elif not frame.bad:
+                self.hold_off[b] = min(HOLD_OFF_FRAMES, self.hold_off[b] + 1)
+            if frame.enable >> b & 1 and self.hold_off[b] == HOLD_OFF_FRAMES:
+                effective |= 1 << b
+        return effective
+
+    def _process(self, frame, in_flight, cycle, effective):
         bits = self.word_bits
         carriers = [carrier_order(fft_frame([row[b] for row in frame.samples], frame.scale, bits)) for b in range(BRANCHES)]
-        measured = detect_phase(phase_sums(carriers))
+        measured = detect_phase(phase_sums(carriers, frame.enable))
 
         age = (frame.n - self.ages.n_new[frame.p]) % 256
         sums = LoopSums()
@@ -786,12 +811,16 @@ class Demodulator:
             x = phase_index(carrier_phase(frame.theta, frame.tau, k))
             row = tuple(rotate(*observation(carriers[b][k], k, bits), x, bits) for b in range(BRANCHES))
             previous = self.history.write(k // 3, row)
-            for new, old in zip(row, previous):
-                sums.add(k, new, old)
+            for b in range(BRANCHES):
+                if effective >> b & 1:
+                    sums.add(k, row[b], previous[b])
         self.ages.write(frame.p, frame.n, scaling_count(frame.scale))
 
         offset = (measured - frame.p) % 4
-        if offset and offset == self.previous_offset:
+        if not frame.enable:
+            # every phase sum is 0, so the frame is taken as phase-matched and the previous offset stays
+            offset = 0
+        elif offset and offset == self.previous_offset:
             self.phase = (self.phase + offset) % 4
             in_flight.p = (in_flight.p + offset) % 4
             self.ages.restart()
@@ -813,7 +842,10 @@ class Demodulator:
         output = []
         for k in range(FRAME):
             samples = [carriers[b][k] for b in range(BRANCHES)]
-            output.append(output_carrier(k, samples, frequency_interpolate(grid, k, bits), frame.theta, frame.tau, shift))
+            estimates = frequency_interpolate(grid, k, bits)
+            if effective != 0xF:
+                estimates = tuple(estimate if effective >> b & 1 else (0, 0) for b, estimate in enumerate(estimates))
+            output.append(output_carrier(k, samples, estimates, frame.theta, frame.tau, shift))
         self.output_frames.append(OutputFrame(frame, output))
         self._schedule(frame, cycle)
 
diff --git a/model/test_model.py b/model/test_model.py
index 467c8b1..8fa88db 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -110,6 +110,36 @@ def test_clean_channel_evm():
     assert evm < -40, f"clean channel evm {evm:.1f} dB"
 
 
+def test_masked_branch_adds_nothing():
+    # branch 3 jammed and masked from the first frame must give the output of the same run with
+    # branch 3 silent and every branch enabled
+    import gen_cases
+
+    symbols = [gen_cases.Symbol(tx, interference=100.0) for tx in range(11)]
+    rows, _ = gen_cases.build_stimulus(gen_cases.Run("masked", 8, symbols, rms=1024.0))
+    mask = [model.Event(10, model.WRITE, model.ADDRESS_BRANCH, 0x7)]
+    masked = model.Demodulator().run(rows, mask)
+    silent = model.Demodulator().run([(samples[:3] + ((0, 0),), valid, start) for samples, valid, start in rows], [])
+    assert len(masked.output_frames) == 3
+    assert [frame.carriers for frame in masked.output_frames] == [frame.carriers for frame in silent.output_frames]
+    assert masked.errors == silent.errors
+    assert masked.read_register(model.ADDRESS_BRANCH) == 0x707
+
+
+def test_every_branch_disabled():
+    # a transmission at pilot phase 2 would re-align, but with no branch enabled every frame is
+    # taken as phase-matched and output as zeros
+    import gen_cases
+
+    rows, _ = gen_cases.build_stimulus(gen_cases.Run("disabled", 9, gen_cases.plain(11), phase_offset=2))
+    result = model.Demodulator().run(rows, [model.Event(10, model.WRITE, model.ADDRESS_BRANCH, 0x0)])
+    assert len(result.output_frames) == 3
+    assert all(carrier[1:] == (0, 0, 0) for frame in result.output_frames for carrier in frame.carriers)
+    assert not result.status & model.REALIGNED
+    assert result.loops.omega_theta == result.loops.theta == 0
+    assert result.read_register(model.ADDRESS_BRANCH) == 0x000
+
+
 def main():
     failures = 0
     for name, function in sorted(globals().items()):
