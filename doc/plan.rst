=====================================
Guinet-DEMOD block specification
=====================================

The ``demod`` block is the four-branch OFDM diversity demodulator of the troposcatter modem. Four time-aligned diversity branches (two antennas on two frequencies) arrive on the sample clock at 245.76 Msample/s. They are moved into the core clock, interleaved sample by sample into one shared 512-point radix-2^3 single-delay-feedback (SDF) FFT, stripped of their scattered pilots, interpolated in time and frequency into a channel estimate, and combined by maximal-ratio weights. The block delivers one combined carrier every four core cycles on its east edge and reports the common phase and timing drift to the front end on its west edge.

The block is one flat level on ASAP7 with signals and supply on M2 to M7. From release 3.0 one layout serves two speed grades of the core clock: 1.2 GHz (833 ps) and 1.06 GHz (943 ps), the grade of releases 1.0 to 2.2. It holds twelve SRAM macros and 75,705 standard cells at synthesis. The plan's estimate of about 50,000 was corrected to that measured figure, for the reasons given under Size and word length. Ports and registers are specified in the interface document. This document is the reference for the bit-exact model (model/), the RTL (rtl/) and the testbench (tb/).

The FFT follows the thesis "Design and Implementation of FFT for 4x4 MIMO OFDM Systems": one SDF pipeline shared by four antenna streams (section 4.2, The Proposed Architecture), CSD constant multipliers (section 4.3.2), delay lines in two single-port SRAMs (section 4.3.4) and the effect of finite word length (section 5.1). The thesis "Trade-offs on Hardware-Software Co-design of FFT for WiMAX Applications" gives the pipelined FFT architectures (section 2.5.2), the MIMO timing schedule (section 3.4.3) and the error analysis behind the 16-bit word (section 4.4).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 0.833 ns (1.2 GHz grade) or 0.943 ns (1.06 GHz grade)
     - FIFO read side, FFT, pilot unit, interpolator, symbol buffer, combiner, loops, register file
   * - ``clk_sample``
     - 4.069 ns
     - input capture, FIFO write side, error report outputs
   * - ``clk_reg``
     - 10 ns
     - register port handshake

The three clocks are mutually asynchronous and none is divided or generated inside the block. The constraints take the grade from one setting, ``GRADE`` (1200 or 1060), which the flow reads from its environment and each sign-off configuration from its modes (signoff/demod_1200.toml and signoff/demod.toml). Each domain has its own active-low reset pin (``rst_core_n``, ``rst_sample_n``, ``rst_reg_n``). A reset synchronizer per domain asserts asynchronously and releases after two edges of the domain clock. The core reset is also synchronized into the sample and register domains, and the register reset into the core domain, so that no handshake of a crossing completes at an edge after the reset of either side has begun. Only an access or a report that the other side had already taken before that reset began completes. All other flip-flops reset synchronously from the synchronized reset, because the ASAP7 scan flip-flop has no reset pin. Datapath registers that are qualified by a valid bit are not reset.

Every crossing is held in reset while either of its two domains is in reset. The effect of each reset alone is specified in the interface document.

In ``func`` mode the clocks run at the periods above, with ``scan_en`` and ``scan_mode`` at 0. In ``shift`` mode all three clocks run at 10 ns with ``scan_mode`` at 1, and ``scan_en`` selects shift (1) or capture (0). Scan is full scan with 12 chains: 10 in the core domain, one in the sample domain and one in the register domain. No chain mixes clocks, so no lockup latch is needed. Clock gates are ICG cells whose test enable is ``scan_en``. ``scan_mode`` bypasses the reset synchronizers.

Number formats
==============

``W`` is the package parameter ``WORD_BITS`` (16, with 14 to 16 allowed). A complex sample is a pair of ``W``-bit two's complement integers (I, Q). In memories and in packed buses each component occupies a 16-bit field, sign-extended, with I in the lower field.

The following operations are used throughout. All divisions by a power of two are arithmetic shifts, so they round toward minus infinity (floor).

* ``sat_N(v)`` clamps ``v`` to the range -2^(N-1) to 2^(N-1) - 1. ``sat(v)`` is ``sat_W(v)``.
* ``round(v)`` is ``floor(v + 1/2)``.
* ``bitrev9(j)`` reverses the nine bits of ``j``.
* The signed carrier index of carrier ``k`` (0 to 511) is ``kk = k`` for ``k < 256`` and ``kk = k - 512`` otherwise.

Rotation table
--------------

One table of 1024 points serves the FFT twiddles and every phase rotation. For ``r`` from 0 to 128 the octant entries are ``C[r] = min(32767, round(32768 cos(2 pi r / 1024)))`` and ``S[r] = round(32768 sin(2 pi r / 1024))``. For an index ``x`` from 0 to 1023, with ``h = x >> 8`` and ``y = x & 255``:

* ``(c, s) = (C[y], S[y])`` when ``y <= 128``, else ``(c, s) = (S[256 - y], C[256 - y])``;
* the quadrant ``h`` then maps ``(c, s)`` to ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for ``h`` = 0, 1, 2, 3.

``rotate(a, b, x)`` multiplies ``a + jb`` by ``c - js``, which is ``exp(-j 2 pi x / 1024)`` to 15 bits:

* I = ``sat_N(floor((a c + b s) / 2^15))``
* Q = ``sat_N(floor((b c - a s) / 2^15))``

where ``N`` is ``W`` inside the FFT and the pilot unit, and 16 at the output.

A phase is held in 24 bits with 8 fractional bits, in units of 2 pi / 2^16 (one turn is 2^24). A phase ``phi`` selects the table index ``x = ((phi + 2^13) >> 14) mod 1024``.

Input stage
===========

The sample domain registers ``in_data``, ``in_valid`` and ``in_sym_start`` at the pins. Every sample with ``in_valid`` high is written into an 8-entry asynchronous FIFO with Gray-coded pointers, together with its start flag and a short-period flag. The short-period flag is set on a start that follows the previous start by fewer than 576 sample-clock cycles (the shortest legal symbol of 512 useful samples and 64 prefix samples). The first start after a sample reset has no previous start. A core reset leaves the previous start as it was, and a start that arrives while the core reset holds the FIFO is not recorded. ``in_sym_start`` without ``in_valid`` is ignored.

Branch ``b`` of ``in_data`` is bits ``32b + 31`` to ``32b``, with I in the lower 16 bits. Branches 0 and 1 are antenna 0 on frequencies 0 and 1, branches 2 and 3 antenna 1. For ``W < 16`` each component is shifted right by ``16 - W``.

The core side reads one FIFO entry every four cycles at most and issues its four branches to the FFT in four consecutive cycles, branch 0 first.

Framing
-------

A frame is the 512 valid samples that follow an accepted start, the start sample included. The core side keeps a live symbol number ``N`` (8 bits) and a live pilot phase ``P`` (2 bits), both 0 after a core reset. Each entry is handled as follows.

1. A start while no frame is open is accepted. The frame opens with this sample and takes ``n = N`` and ``p = P``, together with the frame fields of the register file (``SCALE``, ``LOOP``, ``WEIGHT``). ``N`` and ``P`` then advance by one.
2. A start inside an open frame is counted but not accepted. ``N`` and ``P`` advance by one, the sample belongs to the open frame, the frame is marked bad and ``STATUS.EARLY_START`` is set.
3. A valid sample outside a frame is dropped.
4. A frame closes after its 512th sample. A frame whose start carried the short-period flag sets ``STATUS.SHORT_PERIOD`` when it closes and is otherwise processed normally.

When a sample reset is seen while a frame is open, the core side completes the frame with zero samples, one sample every four cycles, marks it bad and sets ``STATUS.SAMPLE_CUT``. Entries that arrive while the fill runs are handled as above against the open frame.

Only frames enter the FFT, so the FFT always holds whole frames and stays aligned. Each frame carries a descriptor (``n``, ``p``, bad flag, frame fields) that travels with it to the combiner.

FFT
===

The FFT is a 512-point radix-2^3 decimation-in-frequency SDF pipeline of nine radix-2 stages, shared by the four branches, which are interleaved sample by sample. Stage ``s`` (1 to 9) has a span ``L = 2^(9 - s)`` and a delay line of ``4 L`` words, from 1024 down to 4.

Pipeline registers advance every cycle and carry a valid bit. Delay lines and stage counters advance only on valid samples, so the gaps of the input rate pass without effect. The delay lines add up to 2044 samples, and a 4-sample output delay that advances on valid brings the latency to exactly 2048 valid samples. The output of frame ``n`` therefore leaves while frame ``n + 1`` enters, and the gap between two frames at the input reappears between them at the output. The last frame of a burst is flushed out only by a following frame. Output samples produced while the first frame after a core reset enters are not part of any frame and are discarded.

Arithmetic of one frame
-----------------------

For one branch, let ``x[i]`` (``i`` = 0 to 511) be the frame in time order. For each stage ``s`` and each ``i`` with ``(i & L) = 0`` the butterfly replaces ``x[i]`` by ``bf(x[i] + x[i + L])`` and ``x[i + L]`` by ``bf(x[i] - x[i + L])``, where ``bf(v) = sat(floor(v / 2))`` if bit ``s - 1`` of the frame's ``SCALE`` field is set and ``sat(v)`` otherwise, for each component.

After the butterflies of stage ``s``, each position ``p`` (bit ``b8`` the most significant) is rotated as follows.

.. list-table::
   :header-rows: 1

   * - After stage
     - Positions
     - Rotation
   * - 1, 4, 7
     - bits (8, 7), (5, 4), (2, 1) both set
     - ``-j``
   * - 2, 5, 8
     - bit 6, 3, 0 set
     - ``W8^e`` with ``e`` = bit 8 + 2 bit 7, bit 5 + 2 bit 4, bit 2 + 2 bit 1
   * - 3
     - all
     - ``rotate`` with ``x = 2 m e mod 1024``, ``m = p & 63``, ``e`` = bit 8 + 2 bit 7 + 4 bit 6
   * - 6
     - all
     - ``rotate`` with ``x = 16 m e mod 1024``, ``m = p & 7``, ``e`` = bit 5 + 2 bit 4 + 4 bit 3

The ``-j`` rotation maps ``(a, b)`` to ``(b, sat(-a))``. ``W8^e`` is the identity for ``e = 0``, ``-j`` for ``e = 2``, and for ``e`` = 1 and 3 a constant multiplier by ``K = 23170 / 2^15``:

* ``e = 1``: I = ``sat(floor((a + b) K))``, Q = ``sat(floor((b - a) K))``
* ``e = 3``: I = ``sat(floor((b - a) K))``, Q = ``sat(floor(-(a + b) K))``

where ``floor(v K)`` is ``floor(23170 v / 2^15)`` of the exact sum ``v``. The constant is implemented in canonical signed digits (23170 = 2^14 + 2^13 - 2^11 + 2^9 + 2^7 + 2^1). The twiddle multipliers after stages 3 and 6 pass the sample unchanged when ``x = 0``. Their coefficients come from a ROM that holds the octant of the rotation table.

After stage 9, position ``j`` holds carrier ``k = bitrev9(j)``. The FFT output stream is sample ``4 j + b`` for carrier ``bitrev9(j)`` of branch ``b``.

Delay lines
-----------

Stages 1 and 2 keep their delay lines in single-port SRAM pairs, because one port of a one-word-wide macro cannot read and write in the same cycle. The 1024-word line of stage 1 is two banks of 512 words, each two ``fakeram7_256x32`` macros deep. Even and odd delay-line addresses go to different banks, and the read of an address is issued two valid samples ahead of its use, so one bank is read while the other is written. Two samples are needed because a read takes three cycles to reach its capture register while samples can arrive in consecutive cycles. Stage 2 has two banks of 256 words in the same way. Stage 3 uses one ``fakeram7_128x64`` macro that holds two words a row. A row is read two samples ahead on odd addresses and written once complete on even ones. Stages 4 to 9 (252 words) are flip-flops behind clock gates that open on valid samples. Every other word of these lines is stored inverted, because the library's flip-flops have only an inverted output and a straight chain would need an inverter per bit. Every macro input is driven from a flip-flop and every macro output is registered before any logic.

Pilot unit
==========

Pilot positions and modulation
------------------------------

The pilot carriers of a frame with pilot phase ``p`` are those with ``k mod 12 = 3 p``: 43 carriers for ``p`` = 0 to 2 and 42 for ``p = 3``. The channel grid positions are ``k = 3 m`` for ``m`` = 0 to 170. Position ``m`` carries pilots in the frames with ``p = m mod 4``.

Pilots are boosted BPSK with amplitude 4/3 and sign ``s_k = 1 - 2 w_k``. The sequence ``w_k`` comes from an 11-bit register ``r``, set to all ones for ``k = 0``: ``w_k`` is bit 0 of ``r``, and the next register value is ``(r >> 1) | ((bit 0 of r XOR bit 2 of r) << 10)``.

For the FFT output ``Y`` of a pilot carrier ``k`` on branch ``b``, the observation is ``O = sat(s_k (Y - floor(Y / 4)))`` for each component, which removes the sign and the boost to within 1/4096. ``O`` is then de-rotated by the frame's loop states: ``O' = rotate(O, x)``, with ``x`` the table index of the phase ``theta_n + kk tau_n (mod 2^24)``.

Pilot history
-------------

The history macro (``fakeram7_256x256``) holds one row for each position ``m``. Bits 127 to 0 hold the newest observation of the four branches (branch ``b`` in bits ``32 b + 31`` to ``32 b``) and bits 255 to 128 the observation before it. For each pilot of a frame that is good at the input, the row is read, the newest observation moves to the older slot, and ``O'`` of the four branches is written as the newest. A pilot takes exactly one read of its row, requested with branch 0, and one write, requested with branch 3, so a frame reads and writes 43 rows (42 for ``p = 3``) and a bad frame none. A read that meets the write of the last pilot of the frame before, or comes while that write is still to be done, is taken with branch 1 or 2 instead. The interpolator reads each of the 171 rows once per grid, in the cycles that the pilot accesses leave free.

The FFT output is in bit-reversed order, so the pilots of phase 0 leave it among the first 128 outputs of a frame, those of phase 2 among outputs 128 to 255 and those of phases 1 and 3 among the last 256. Only the rows ``m = 8 t`` (``t`` = 0 to 21), whose phase 0 pilots are among the first 64 outputs, can be written by a frame while the grid of the frame before is still read. Each of them therefore has a second place, row ``171 + t``, and a bit that tells which place holds its content. A frame that writes such a row while the grid of the last good frame is pending writes the other place and flips the bit, and the grid reads the place that held the row before that write. Every other row is written after that grid has been read.

Because every position of one pilot phase is written by the same frame, the ages are kept per phase ``q`` (0 to 3) in registers: the symbol numbers ``n_new(q)`` and ``n_old(q)`` of the two observations, their scaling counts ``c_new(q)`` and ``c_old(q)`` (the number of set bits in the frame's ``SCALE`` field), and the number of observations ``cnt(q)`` since the last restart of the warm-up, which saturates at 2. A frame that writes phase ``q`` moves the new fields to the old ones and sets the new ones to its own. A bad frame changes nothing, so it only makes the observations older, and neither does a stale frame (see Pilot phase detection), although it writes the history.

After a core reset the history is cleared to zero by a sweep of all rows, and every ``cnt(q)`` is 0.

Pilot phase detection
---------------------

For each frame the pilot unit sums ``P_q`` = the sum of ``I^2 + Q^2`` of ``Y`` over every carrier with ``k mod 12 = 3 q`` and every branch, for ``q`` = 0 to 3. The measured phase ``q*`` is the ``q`` with the largest sum, the lowest ``q`` on a tie. For a frame that is good at the input, the offset is ``d = (q* - p) mod 4``.

* ``d = 0``: the frame is phase-matched.
* ``d != 0``: the frame is not output and does not update the loops. Its pilots have already been written to the history.
* ``d != 0`` and equal to the offset of the previous frame that was good at the input: the phase is re-aligned. ``P`` and the pilot phase of each accepted frame whose FFT output has not begun both advance by ``d``, every ``cnt(q)`` is set to 0, ``STATUS.REALIGNED`` is set, and the previous offset is cleared to 0.
* Otherwise the offset is kept as the previous offset.

The previous offset is 0 after a core reset. Only a frame that is good at the input and not stale has an offset here; for a stale frame the previous offset is left as it was.

A frame whose FFT output has begun when the frame before it is re-aligned keeps the pilot phase from before the re-alignment, and is stale. Its pilots are written to the history under that phase, but it is no observation: it changes no age and no ``cnt(q)``, its offset is neither compared nor kept, and it is not output. Its history writes are followed by two observations of every phase before the warm-up completes, so they leave no trace in the grid of an output frame.

A lost or extra start is therefore recovered after two frames, and the warm-up then restarts, so output never resumes on a history written under the wrong phase.

Loop error
----------

While the pilots of a frame are written, the pilot unit accumulates, over its pilots and branches, with ``R`` the newest observation read from the row before the write:

* ``A_im`` = sum of ``Im(O' conj(R))`` = ``O'_Q R_I - O'_I R_Q``
* ``A_re`` = sum of ``Re(O' conj(R))`` = ``O'_I R_I + O'_Q R_Q``
* ``B_im`` = sum of ``kk Im(O' conj(R))`` and ``B_re`` = sum of ``kk^2 Re(O' conj(R))``

The sums are exact. The errors are ``e_theta = err(A_im, A_re)`` and ``e_tau = err(B_im, B_re)``, where ``err(U, V)`` is 0 for ``V <= 0`` and otherwise ``floor(Q 20861 / 2^14)`` with ``Q = clamp(floor(U 2^21 / V), -2^23, 2^23 - 1)``. For small angles this is the phase change in 24-bit phase units since the observation in ``R``. The divisions are done serially once per frame.

Tracking loops
==============

The loops hold ``theta``, ``tau``, ``omega_theta`` and ``omega_tau`` in 24 bits, all 0 after a core reset. ``theta`` and ``tau`` wrap, and the two drift terms saturate. The states used for frame ``n`` (``theta_n``, ``tau_n``) are sampled when its first FFT output sample appears, and they travel with the frame's data to the combiner. A frame whose first FFT output comes before the loop update of the frame before it has ended therefore takes the states from before that update (see Schedule and latencies).

Once the last pilot of a frame has been processed, the loops are updated in this order.

1. If the frame is output (see Warm-up) and its pilot phase ``q`` had ``n - n_new(q) = 4`` before the frame's write, then ``omega_theta`` gains ``floor(e_theta / 2^(2 + g_theta))`` if the phase loop is enabled, and ``omega_tau`` gains ``floor(e_tau / 2^(2 + g_tau))`` if the timing loop is enabled. The gains and enables are the frame's ``LOOP`` field, and the error reports are updated. No other frame updates them.
2. For every frame, good or bad, ``theta`` gains ``omega_theta`` and ``tau`` gains ``omega_tau``.

The detector compares observations four frames apart, both de-rotated, so it measures the drift left over four frames rather than the phase. Integrating it into a drift per frame and advancing ``theta`` and ``tau`` by that drift removes a steady phase or timing ramp completely. The division by 4 in step 1 accounts for the four-frame span. A gain of ``g = 0`` then corrects the measured drift in one update.

The error reports are ``err_phase = sat_16(omega_theta >> 4)`` and ``err_timing = sat_16(omega_tau)``, both 0 until the first update after a core reset.

Warm-up
=======

A frame is output if it is good at the input, not stale, phase-matched, and every ``cnt(q)`` is 2 after its own write. Only output frames update the loop drift terms and the error reports. After a core reset, or after a re-alignment, output therefore starts once every phase has two observations: with the eighth frame when every frame between is good, phase-matched and not stale.

Branch mask
===========

A diversity branch can be taken out of service without a core reset, for a receiver chain that has failed or is saturated by interference, and for single-branch measurements. The field ``ENABLE`` of the ``BRANCH`` register (bit ``b`` for branch ``b``) is latched at each accepted start with the other frame fields and travels in the frame's descriptor. The FFT, the pilot history, the time interpolator and the grid run on all four branches whatever the field holds, so observations of a disabled branch are still written.

A branch that is enabled again has history rows written while it was out of service, possibly under interference. The pilot unit therefore keeps a hold-off count ``h(b)`` from 0 to 8 for each branch, all 8 after a core reset. When a frame reaches the pilot unit, good or bad, each count is updated before any of the frame's sums:

* ``h(b)`` becomes 0 if bit ``b`` of the frame's ``ENABLE`` is 0;
* ``h(b)`` gains 1, saturating at 8, if the bit is 1 and the frame is good at the input;
* otherwise ``h(b)`` is unchanged.

The frame's effective mask ``E`` has bit ``b`` set where bit ``b`` of ``ENABLE`` is 1 and ``h(b)`` is 8 after this update. Eight good frames renew both observations of every pilot phase, so from the eighth good frame after its bit rose a branch's grid rows and the ``R`` of its loop-error terms rest only on observations written while it was enabled. ``E`` travels with the frame to the combiner, and ``BRANCH.ACTIVE`` shows the ``E`` of the last frame whose loop update is done (0xF after a core reset).

The masks apply as follows.

* ``P_q`` sums only the branches whose ``ENABLE`` bit is 1, so that a branch full of interference cannot move the measured pilot phase.
* ``A_im``, ``A_re``, ``B_im`` and ``B_re`` sum only the branches set in ``E``.
* In the combiner, ``H`` of a branch that is clear in ``E`` is taken as 0 for every carrier of the frame, so the branch adds nothing to ``Z_I``, ``Z_Q`` or ``Wt``. Each carrier uses the ``E`` of its own frame, including the last carriers of a frame, whose sums are still in the pipeline when the next frame's record is loaded.

With ``ENABLE`` at 0 every ``P_q`` is 0. A good frame is then taken as phase-matched (``d = 0``), and the previous offset is left as it was, so no re-alignment starts. Its ``Wt`` is 0, so each carrier of an output frame is 0 with ``out_weight`` 0, and ``A_re`` and ``B_re`` are 0, so both errors are 0, the drift terms hold and ``theta`` and ``tau`` coast. The same holds for ``Wt`` and the errors while every enabled branch is still held off.

At the reset value (``ENABLE`` 0xF, every ``h(b)`` 8) ``E`` is always 0xF, and every output is that of the block without the mask (release 1.0), cycle for cycle. A sample reset does not change ``BRANCH``. The frame that it completes with zeros is bad, so it adds to no count.

Time interpolator
=================

After the last history write of a frame that is good at the input, the interpolator builds its channel grid ``G(m)`` for ``m`` = 0 to 170 into one of two grid banks (``fakeram_256x128``, one row per position, branch ``b`` in bits ``32 b + 31`` to ``32 b``). The banks alternate from frame to frame.

For position ``m`` with ``q = m mod 4``, after the frame's own write, let ``a = (n - n_new(q)) mod 256``, ``d = (n_new(q) - n_old(q)) mod 256``, and ``f = round(256 a / d)`` when ``1 <= a <= 15`` and ``1 <= d <= 15``, else ``f = 0``. Each observation ``R`` is first brought to the frame's scaling count ``c``: with ``t = c - c_obs``, ``R`` becomes ``floor(R / 2^t)`` for ``t > 0`` and ``sat(R 2^(-t))`` otherwise. For each branch and component, with ``R1`` the newest and ``R0`` the older observation:

``G = sat(floor(((256 + f) R1 - f R0) / 256))``

This is the straight line through the two observations at their actual spacing, evaluated at the current frame. A phase whose observations are more than 15 frames apart, or whose newest is more than 15 frames old, holds its newest observation.

Symbol buffer
=============

The symbol buffer stores the FFT output of every frame in one of two banks (``fakeram7_256x256``), which alternate from frame to frame. Carriers ``k`` and ``k + 256`` leave the FFT in consecutive samples, because ``bitrev9(j + 1) = bitrev9(j) + 256`` for even ``j``. The buffer therefore gathers eight samples and writes row ``k`` (``k`` < 256) with carrier ``k`` in bits 127 to 0 and carrier ``k + 256`` in bits 255 to 128, branch ``b`` at ``32 b + 31`` to ``32 b`` within each half. Writing in bit-reversed order and reading by carrier undoes the FFT's order.

Combiner
========

The combiner starts on an output frame once its grid is complete. It handles one branch per cycle and one carrier every four cycles, in natural order ``k`` = 0 to 511, and every carrier is output, pilots included.

Frequency interpolation
-----------------------

For carrier ``k``, ``(m, r) = (k div 3, k mod 3)``, except that carriers 256 and 257 take ``(86, 0)`` and carrier 511 takes ``(170, 0)``, so that no carrier is interpolated across the band edge. For each branch and component:

``H = G(m)`` for ``r = 0``, else ``H = sat(floor(((3 - r) G(m) + r G(m + 1)) 21845 / 2^16))``

Maximal-ratio combining
-----------------------

With ``Y_b`` the stored sample of branch ``b``:

* ``Z_I`` = sum over ``b`` of ``H_I Y_I + H_Q Y_Q``
* ``Z_Q`` = sum over ``b`` of ``H_I Y_Q - H_Q Y_I``
* ``Wt`` = sum over ``b`` of ``H_I^2 + H_Q^2``

The quotient ``q = 2^13 Z / Wt`` is computed with a reciprocal table and one Newton step. For ``Wt = 0``, ``q = 0``. Otherwise, with ``e = floor(log2 Wt)``:

1. ``m16 = floor(Wt 2^(15 - e))``, so ``2^15 <= m16 < 2^16``.
2. ``i = (m16 >> 9) & 63`` and ``y0 = floor(2^31 / (2^15 + 512 i + 256))`` from a 64-entry table.
3. ``y1 = floor(y0 (2^32 - m16 y0) / 2^31)``.
4. ``q_I = sat_16(floor(Z_I y1 / 2^(e + 3)))`` and ``q_Q`` alike.

The output is ``rotate(q_I, q_Q, x)`` with ``N = 16`` and ``x`` the table index of ``theta_n + kk tau_n (mod 2^24)``, which removes the common phase and timing drift of the frame. ``out_weight`` is ``min(Wt >> WEIGHT.SHIFT, 65535)`` and ``out_carrier`` is ``k``.

Output flow
-----------

Each carrier passes into a small output queue, and a carrier is issued into the pipeline only when the queue has room for every carrier in flight. The output register is loaded from the queue only while ``out_valid`` is low, and ``out_ready`` is used directly in the next state of ``out_valid``. A carrier is therefore offered exactly once, held until it is taken, and never repeated. When the FFT output of a frame begins while the combiner still works on the frame two before it, that frame's remaining carriers are dropped and ``STATUS.OVERRUN`` is set, so the next frame is never corrupted.

Schedule and latencies
======================

The design supports a ratio of the sample clock period to the core clock period from 4.315 to 4.885 core cycles a sample: 4.315 in the 1.06 GHz grade (4.069 ns over 0.943 ns) and 4.885 in the 1.2 GHz grade (4.069 ns over 0.833 ns). Every count of the block's control is in ``clk_core`` cycles and needs at least 4 core cycles a sample (one for each branch); a slower core clock than 4.315 cycles a sample shortens the gap between frames and the room for ``out_ready`` stalls below the figures of this section, and neither grade needs one. The locked testbench runs at both ends, with the sample clock at 4.069 ns.

At the ratio 4.315 (1.06 GHz), a frame of 512 useful samples lasts 2209 core cycles at the input, of which the FFT is busy for 2048. The cyclic prefix is at least 64 samples, so the symbol period ``P`` is at least 576 samples (2486 core cycles), and the FFT output has a gap of at least 276 cycles between frames. At the ratio 4.885 (1.2 GHz) a frame lasts 2501 core cycles at the input, ``P`` is at least 2814 core cycles, and the gap is at least 312 cycles. ``T`` below is the cycle of a frame's last FFT output.

.. list-table::
   :header-rows: 1

   * - Window
     - Start
     - Length
   * - FFT output of frame n
     - during the input of frame n + 1
     - about 2209 cycles (1.06 GHz), 2501 (1.2 GHz)
   * - decision of frame n
     - its loop sums are handed to the loops at T + 17, its phase decided at T + 25
     - re-alignment at T + 26
   * - loop update of frame n
     - at T + 26
     - new states from T + 28, or from T + 207 at most with the drift update (two serial divisions)
   * - grid of frame n
     - after the last history write of n (about T + 8)
     - at most 200 cycles, complete by T + 400
   * - combining of frame n
     - when its grid is complete
     - 2048 cycles plus output stalls
   * - bank of n rewritten by n + 2
     - T + P + 276 or later
     -

Starts that are lost or added move these windows even while every prefix is kept. The FFT output of frame ``n + 1`` begins when frame ``n + 2`` is accepted, so its gap after ``T`` is the gap at the input between the close of frame ``n + 1`` and the next accepted start, which can be a single sample. Frame ``n`` is then still decided, updated and given its grid from its own fields, sums and history rows, as above. Frame ``n + 1`` keeps its pilot phase if its FFT output begins before ``T + 26``, and is then stale if frame ``n`` re-aligns (see Pilot phase detection), and it takes the loop states from before the update of frame ``n`` if its FFT output begins before that update's new states (``T + 28``, or up to ``T + 207`` with the drift update). A prefix of fewer than 64 samples shortens the gap in the same way, and the same rules apply.

At the minimum prefix this leaves about 290 cycles for ``out_ready`` stalls in each frame at 1.06 GHz, and about 618 at 1.2 GHz, where the symbol period is 328 core cycles longer. Two latencies are fixed and checked by assertions in the RTL, together with the FFT latency of exactly 2048 valid samples:

* from a carrier's symbol-buffer read to that carrier at the output port, at most 24 cycles, counted over cycles in which the output can advance (cycles with ``out_valid`` high and ``out_ready`` low are not counted);
* from a frame's last FFT output to its grid being complete, at most 400 cycles.

The input side and the grid read are fixed in ``clk_core`` cycles. The last history read of the grid of frame ``n`` is granted in the cycle that begins with the 238th ``clk_core`` edge after the ``clk_sample`` edge that begins the second sample cycle after the last sample of frame ``n + 1`` at ``in_data``. A ``clk_core`` edge at the same time as that ``clk_sample`` edge counts as before it. The testbench places a core reset in that cycle from this figure (``reset_core``).

Release 3.0 adds no register to any pipeline, since placement and Vt close 833 ps on the RTL of release 2.2 (the run records give the timing study), so every count is the same before and after it, at both grades:

.. list-table::
   :header-rows: 1

   * - Count
     - Release 2.2
     - Release 3.0
   * - FFT latency in valid samples
     - 2048 (delay lines 2044, output delay 4)
     - 2048 (delay lines 2044, output delay 4)
   * - FFT pipeline in ``clk_core`` cycles (``PIPELINE_CYCLES`` in rtl/fft.sv)
     - 29: an output leaves 29 cycles after the valid input that pushes it out, so ``T`` is 29 cycles after the last sample of frame ``n + 1`` enters
     - 29, and ``T`` as before
   * - symbol-buffer read to output port (assertion: at most 24)
     - 20 cycles from the read to ``out_valid``, the longest in the combiner's unit testbench
     - 20 cycles, the same runs
   * - last FFT output to grid complete (assertion: at most 400)
     - 210 cycles
     - 210 cycles
   * - grid's last history read (the testbench's ``reset_core``)
     - 238th ``clk_core`` edge
     - 238th ``clk_core`` edge, at 0.833 and 0.943 ns

The testbench reports ``FIGURE symbol_cycles N``, the core cycles from carrier 0 of a frame to one past its carrier 511, for a frame with ``out_ready`` high from 24 cycles before its carrier 0 to its carrier 511, which must be at most 2048.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Instance
   * - FFT stage 1 delay, 1024 words
     - ``fakeram7_256x32``
     - 4
     - ``u_fft.u_delay1.u_ram_a0``, ``u_ram_a1``, ``u_ram_b0``, ``u_ram_b1``
   * - FFT stage 2 delay, 512 words
     - ``fakeram7_256x32``
     - 2
     - ``u_fft.u_delay2.u_ram_a``, ``u_ram_b``
   * - FFT stage 3 delay, 256 words
     - ``fakeram7_128x64``
     - 1
     - ``u_fft.u_delay3.u_ram``
   * - pilot history
     - ``fakeram7_256x256``
     - 1
     - ``u_pilot.u_history``
   * - channel grid A and B
     - ``fakeram_256x128``
     - 2
     - ``u_interp.u_grid_a``, ``u_grid_b``
   * - symbol buffer A and B
     - ``fakeram7_256x256``
     - 2
     - ``u_symbuf.u_bank_a``, ``u_bank_b``

Each macro sits behind a wrapper whose macro instance is ``u_macro`` and whose clock gate is ``u_clock_gate`` (Clock gating). The macros have one port, a read latency of one cycle and no write mask, and ``rd_out`` is undefined in a cycle without ``ce_in``. ``fakeram7_128x64`` ships without a model, so the project writes one (rtl/fakeram7_128x64_model.sv).

Size and word length
====================

The first synthesis of the full RTL at the slow corner gave 83,707 cells at ``WORD_BITS`` = 16 and 75,705 at 14 (the unit report of ``make synth``), against about 50,000 planned. ``WORD_BITS`` is therefore 14, the value nearest the plan. The output port keeps 16-bit I and Q, and the model's error vector magnitude on the workload case changes from -31.9 dB to -31.6 dB. The synthesis at 14 bits, by unit, is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``u_fft``
     - 22,574
     - 9,433
     - 6,665 (7 macros)
   * - ``u_combiner``
     - 20,030
     - 2,882
     - 2,775
   * - ``u_pilot``
     - 14,343
     - 2,387
     - 4,810 (1 macro)
   * - ``u_interp``
     - 8,944
     - 1,367
     - 4,059 (2 macros)
   * - ``u_loops``
     - 3,743
     - 762
     - 538
   * - ``u_symbuf``
     - 2,236
     - 728
     - 5,920 (2 macros)
   * - ``u_input``
     - 2,099
     - 1,181
     - 445
   * - others
     - 1,736
     - 374
     - 211
   * - total
     - 75,705
     - 19,114
     - 25,423

The plan's estimate of 12,000 cells for the combiner and loops and 8,000 for the pilot unit and interpolator assumed narrower arithmetic than the specification needs. The exact quotient with its reciprocal, the four loop sums of up to 57 bits and an interpolator that handles all eight lanes of a row in one cycle (so that a grid is complete 210 cycles after a frame's last FFT output) account for most of the difference.

Floorplan
=========

The die is sized from the synthesis area at 56% starting utilization of the core, with the core 2.16 um (eight rows) inside the die and a whole number of eight-row groups high, so that the memories' M4 pins fall on M4 tracks when a memory is flush with the core edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - memory area (12 macros)
     - 13,656 um2
   * - standard-cell area at synthesis
     - 11,767 um2
   * - core
     - 246.294 x 183.600 um (45,220 um2)
   * - die
     - 250.614 x 187.920 um (47,095 um2), 4:3 with the long side east-west
   * - starting utilization
     - 56.2%

This outline was fixed at RTL freeze, with the RTL of ``WORD_BITS`` = 14 (layout run 6). A later change of the RTL must name its reason (a report, a review or a failing test) and keeps the outline.

The five 84 um memories form one row along the north edge, flush with the core's top and east edges, in data-flow order: pilot history, grid A, grid B, symbol buffer A and B. Each memory's pins (one vertical side, on M4) face a channel of at least 12 um. The history and grid A face each other across a shared 16 um channel. The FFT's seven memories form a row along the south edge from the west corner: each delay line's bank A (MY) and bank B (R0) face one 10 um channel, and the stage 3 memory follows in MY, facing the FFT logic to its east (97 um of row). Every memory keeps R0 or MY, so no pin edge meets the die edge or another memory's back. A halo of 2.16 um by 1.08 um around each memory is closed to the placer.

The sample input and error reports enter on the west edge above the FFT row, the combined carrier leaves on the east edge below the symbol buffer, the register port sits in the middle of the south edge clear of the FFT row, and the core clock, its reset and the scan ports sit in the middle of the north edge. Memories block M1 to M4, so every bus that crosses one runs on M5 to M7. Signals route on M2 to M7.

Compact floorplan
=================

The compact outline (release 4.0) lays out the RTL and the synthesized netlist of release 3.1 on a die of at most 90% of the base outline's area, which is the specification's die goal of 42,386 um2 for this outline. Every other limit is that of the base outline at each grade. The make variable ``OUTLINE`` (``base`` or ``compact``) selects the outline, and flow/outline_compact.mk holds the figures derived here. The floorplan, pin, grid, spare and tree scripts are those of the base outline and find every object by query.

Die
---

The die keeps the base outline's rules: the core lies eight rows (2.16 um) inside the die and is a whole number of eight-row groups high, so that the memories' M4 pins stay on tracks when a memory is flush with the core edge, and the die is 4:3 with the long side east-west, its width on the site grid (0.054 um). The die script takes the tallest such die whose area stays within the goal, so the group count is rounded down.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base outline
     - Compact outline
   * - core
     - 246.294 x 183.600 um (85 groups), 45,220 um2
     - 231.876 x 172.800 um (80 groups), 40,068 um2
   * - die
     - 250.614 x 187.920 um, 47,095 um2
     - 236.196 x 177.120 um, 41,835 um2 (88.8%)
   * - ratio of the die
     - 1.3336
     - 1.3335
   * - starting utilization (25,423 um2 at RTL freeze)
     - 56.2%
     - 63.4%
   * - final utilization at sign-off (13,656 um2 of memories, cells and taps)
     - 60.0% (layout run 15, 13,303.3 um2 of cells)
     - 67.7% (layout run 16, 13,300.3 um2 of cells)

One group more gives a die of 239.058 x 179.280 um (42,858 um2), over the goal. Both floorplan checks (the placed-database check and the utilization check) hold the die to the outline's own figures and the ratio within 0.005 of 4/3, and each fails on a die of 237.330 x 177.120 um (ratio 1.3399) and on dies one group taller and one group shorter (``make check-floorplan-faults``).

Memories and channels
---------------------

The twelve memories keep the rows, the order and the orientations of the base outline. The north row stands flush with the core's top and east edges and starts at x 44.846 um instead of 59.264 um, and the FFT row starts at the west corner as before. The band between the rows is 46.8 um high instead of 57.6 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Faced by
     - Signal pins
     - Width
   * - history and grid A, shared
     - ``u_pilot.u_history`` and ``u_interp.u_grid_a``
     - 523 and 267
     - 16 um
   * - east of grid B
     - ``u_interp.u_grid_b``
     - 267
     - 12 um
   * - east of bank A
     - ``u_symbuf.u_bank_a``
     - 523
     - 12 um
   * - east of bank B, at the core edge
     - ``u_symbuf.u_bank_b`` and the 59 east pins below it
     - 523
     - 16 um
   * - each FFT delay line
     - bank A and bank B of one line
     - 75 each
     - 10 um

A memory's pins lie on M4 along its 84 um (north) or 42 um (FFT) edge, and their nets leave the channel vertically on M3 (0.036 um pitch) and M5 (0.048 um, 4% of it under the straps), about 38 nets per micron of width after the global route's 20% reserve. Most nets of a north memory also cross the memories on M5 to M7, so a track count at the channel's mouth alone gives no width. Bank B's 523 nets with the 59 east pins would need 15.2 um if every one of them left through the mouth, and runs 4 and 6b overflowed its channel at 12 um. The widths of the base outline, which its runs tried, are therefore kept, since the memories, their pins and their nets are the same, and they were tried again by a global route of the compact floorplan before the full run (compact layout runs 16a and 16b, run record Compact outline). Neither overflowed.

The east corners of bank B were the one congestion problem of the base outline. The global router works on gcells of 0.57 um, and the gcell column that straddles the bank's east edge holds the ends of its 523 pins while the macro covers most of its M2 to M4 tracks. On the base die that edge lies at x 232.454 um and the macro covers 81% of the column. The compact die is 14.418 um narrower and the row is flush east, so the edge lies at x 218.036 um and the macro covers 52% of the column, which keeps about half of its tracks for the routes that turn north and south at the corners. Without the base outline's region adjustments at the corners, the first global route of the compact floorplan ended with no overflow (run 16b), and its tightest area lies over the middle of bank B, not at its corners. No region adjustment remains in the compact outline.

Pins
----

Every signal pin keeps the edge, the layer and the order along that edge of release 1.1 (flow/pins_outline.py). A pin on the west or east edge keeps its offset within the FFT row's height and within the north row's height, and its offset within the band between the rows scales with the band (46.8 against 57.6 um). A pin on the north edge keeps its distance from the core's east end, where the north row ends, and a pin on the south edge its distance from the west end, where the FFT row starts. Each pin then goes to the nearest track of its layer (0.048 um, from 0.012 um), no closer to the pin before it than the closest pair of release 1.1 on that edge, 0.096 um on every edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Base outline
     - Compact outline
   * - west (M4)
     - 164
     - y 47.244 to 182.316 um
     - y 46.668 to 171.516 um
   * - east (M4)
     - 59
     - y 67.020 to 92.364 um
     - y 62.748 to 83.340 um
   * - south (M5)
     - 77
     - x 105.324 to 145.260 um
     - the same
   * - north (M5)
     - 28
     - x 105.324 to 145.260 um
     - x 90.924 to 130.860 um

The compact outline is not a drop-in for the base outline. The pin order check (``make check-pin-order``) takes the place of the drop-in check and compares every signal pin's edge, layer and order with release 3.1's pins, which equal release 1.1's table, and it fails on a copy with two pins swapped.

Power grid, clock tree, spares and scan
---------------------------------------

The power grid of the base outline is kept: the rails, the M5 straps and the M6 and M7 mesh of one 0.544 um strap of each net every 2.176 um, fed at the M7 pins at the edge. The drop at the centre of an edge-fed mesh of fixed pitch does not depend on the die's size at the same current, so only the rail and M5 terms grow with the cells' density. The first compact run measured 10.0 mV (1.43%) on VDD at 1.2 GHz (run 16a), under the base outline's 12.86 mV, so the pitch stays.

The clock tree keeps its structure. The south row's branch is shorter, and after the tree the FFT memories led their earliest drivers by 71.2 to 81.0 ps at FF with five root-delay buffers ahead of the register tree (run 16a), 3.6 ps more than on the base outline. With four, two of them led by 62.3 and 63.3 ps (run 16c), under the 65 ps that the stage keeps for the repair and routing after it, so the compact outline keeps five.

The spare islands follow the rule of release 2.1 on the compact core, which gives 39 open-row islands and 7 channel islands, as on the base core, with 85 spare flops (doc/spare_islands_compact.rst). Each chain's length is its clock's functional flops plus the outline's spare flops, balanced as in release 3.1, so the chains keep the lengths of the base outline (1,810 flops on chains 0 to 4, 1,809 on chains 5 to 9, 1,094 on chain 10 and 77 on chain 11), and the floorplan check holds each outline to its own list.

Global placement aims at a density of 0.67 on the compact core against 0.65 on the base core. At 0.65 the compact layout routed 0.5% more wire than release 3.1, most of it on the combiner's nets, which lie in the narrower east half under bank B (runs 16a and 16b). 0.68 and 0.70 cut the wire by 1.7% and 2.4% but left a hold miss of 0.3 and 1.1 ps at FF after routing at the flow's timer (runs 16e and 16d). 0.67 brought the wire to release 3.1's with hold met (run 16f, which is layout run 16 of release 4.0: 419,556 um at sign-off against 419,686 um).

Spare cells
===========

From release 2.1 the layout carries spare cells for functional fixes in metal alone: a fix keeps every cell, its place, the fill and the taps, and changes only wires and vias on M1 to M7. The spares stand in islands, each an ordinary group of standard cells in the rows, and take about 1% of the standard-cell area of release 2.0 (122.3 um2 against 13,288.9 um2).

An open-row island holds 27 cells (2.97 um2) and a channel island 9 cells (0.90 um2), with the mix of flow/spare_mix.tsv, which the integration notes list with each cell's use. The mix follows the cells that a hand-made fix of this block's control logic would need. The synthesized control units (register port and file, framer, frame tracker, error report and the delay-line controllers) are 43% inverters, then AO32, AND2, AO221, AO21, NOR2 and OR2, and of the 1,035 gates that the functional ECO of release 1.1 copied in, 287 were inverters, then AO32 (136), OA331 (74), OR2 (72), AND2 (67) and OA22 (62) (``python3 flow/spare_evidence.py build/flow/synth/cells.txt`` prints the first count). The islands therefore hold inverters and buffers, two-input NAND, NOR, AND and OR, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 and XNOR2, two scan flops, two hold cells (HB1xp67) and one tie-high and one tie-low cell. The library has no 2-to-1 multiplexer, so an AO22 with an inverter on the select takes its place. Every spare is of a drive and Vt that the flow allows: RVT up to release 2.2, as most of the block was, and LVT from release 3.0 on, which keeps RVT out of the flow's cell list. There is no spare clock gate: its enable would be an unconstrained endpoint, and a fix that needs a new held bank uses a spare flop with an AO22 hold path.

The open-row islands stand on a grid of at most 28 um that spans the core (9 by 7 points, 27.4 by 26.2 um), so that every standard cell outside the memory channels lies within 20 um of a full island. A grid point on a memory's halo or in a channel moves to the nearest free place outside it, or is dropped when that is more than half a pitch away or next to another island, which leaves 39 islands. A memory channel is the gap of at most 20 um that a memory's pin edge faces. The seven channels (four of 12 to 16 um by 84 um in the north row, three of 10 by 42 um in the FFT row) hold the flip-flops that drive and capture the memories, and each has a small island at mid-depth, so the cells at the ends of a north channel lie up to about 42 um from it.

Every input of a combinational spare is tied to its island's tie cells (inverters, buffers and hold cells to the tie-high cell, the others to the tie-low cell), every output is open, and the combinational spares, the tie cells and their nets are dont_touch. The spare flops (SDFHx1) take ``clk_core`` before the tree is built, so that the tree builder makes each a sink of the nearest ungated leaf, have D tied low and SE on ``scan_en``, and are stitched into the core chains. They are therefore tree sinks, constrained endpoints and shifted by the chains, and a fix that uses one rewires only its D. They are not dont_touch, since the tree builder must connect them. A spare flop joins the chain of its own leaf net when the chains are stitched by leaf (Clock tree), so the count of spares on each chain follows from the leaves and is given by the scan chain table. No spare ends a chain.

Every spare is named ``spare_ISLAND_KIND_N``, with island ``rNN`` in the open rows and ``cN`` in the channels, and its tie nets are ``spare_ISLAND_high`` and ``spare_ISLAND_low``. The islands are created after global placement, legalized with the rest of the block, and held (FIRM) from then on, so that the tree, the repair and the hold buffers place around them.

Metal-only fixes
----------------

A fix keeps the release's RTL, scripts, layout and sign-off configuration as they are and lives in eco/NAME/: patches to the interface document, the RTL and the testbench, the pin edits (edits.tsv) and the map (map.tsv). ``make eco-difference`` synthesizes the patched sources as the release was and compares the netlist with the release's by function, which gives the registers and enables that change. The map is written by eco/map_table.py from the pin edits and the release's routed DEF. It checks every edit against the routed connections, lists the nets created and changed with their wire length estimated as a rectilinear spanning tree of their pins, and fails if a changed net has wires above M4, since a new route of such a net would change the masks above it. Spares are chosen nearest first, then by keeping every changed net at M4 and below.

``make eco-spares`` applies the map to the release's routed database with odb. It lifts dont_touch only from the mapped spares and the tie nets that they leave, moves each pin from the net that the map names, sets dont_touch again and removes the changed nets' wires. The router would move neighbours and clock trunks in an incremental route, so the changed nets are routed in a scratch session read from the DEF, with every other net held as special wiring, shape for shape. Within 5 um of the change the held wires of a net with a non-default rule grow by that rule's extra spacing, so that the new wires keep clear of the clock nets as their rule asks. The changed nets' wiring is then spliced into the patched database. The stage fails unless the scratch route ends with no violation on the changed nets and, on the spliced database, the router's DRC check finds no violation in the box of the changed nets, no changed wire lies inside a non-default rule's spacing and no wire is open. No command that places, resizes, buffers or repairs runs. A hold or slew miss after the route is repaired only with spares, through the map. The final report and the GDS follow as the layout variant NAME.

The fix has its own sign-off configuration (signoff/demod_NAME.toml) with the release's locked limits and the patched testbench, and a [frozen] table with the release's final layout as start that keeps ports, pins, pin order, outline, placement, base layers and clock tree, with the layers V4 to M7 fixed before the run. Its goals allow no cell to be added, removed, moved or resized.

Clock gating
============

The memories and the register banks that hold in most cycles are clocked through clock gates, so that their clock pins, and the leaf buffers behind each gate, switch only in the cycles that change them. Every gate is an instance of the wrapper rtl/clock_gate.sv around one of the kit's ICG cells, which its parameter ``DRIVE`` selects: the ICGx1 by default and the ICGx8DC for ``DRIVE`` 8. The test enable of every gate is ``scan_en``, so every scan chain shifts on free-running clocks, while capture and functional operation use the functional enables.

Memory gates
------------

Each memory wrapper gates its macro's clock through an ICGx8DC, enabled by the flip-flop that drives the macro's ``ce_in``. The macro therefore sees a clock edge only in the cycle of its access. The gate is the leaf of the memory clock branch and drives the macro's 25 fF clock pin alone, with nothing after it. An ICGx1 in that place would delay each memory's clock by about 67 ps at FF and use up its advance over its drivers (Clock tree, and the design review, item P2).

Register bank gates
-------------------

A register bank of 8 flip-flops or more that loads on one enable and holds in most cycles has a gate of its own, an ICGx1. The enable of the gate is the OR of every term that changes the bank:

* each load of the bank;
* the reset of its domain as the flops see it, which is the synchronized reset, or the reset pin while ``scan_mode`` bypasses the synchronizer;
* any other clear of the bank.

The flops behind the gate then lose their own hold and load on every edge of the gated clock. The reset term is needed because the flops reset synchronously, so a reset acts only on an edge that reaches them. A bank gated on its loads alone keeps its old value through a reset. The loop states, for example, load once a frame, and after a core reset in mid-traffic they would keep the old ``omega_theta``, which would rotate the first output frame (design review, item P1). Datapath registers that are qualified by a valid bit have no reset and need no reset term.

An enable that would miss the setup of its gate at SS is computed one cycle ahead and registered, and an assertion in the RTL checks in every cycle that the registered enable equals the one it replaces. Three are: the combiner's ``issue_ready`` (assertion ``issue_ahead``), the tracker's ``index_zero``, from which ``frame_start`` is formed (``index_ahead``), and the sample capture's ``counting`` (``counting_ahead``).

The FFT data path keeps the gates that it had in release 1.0: the delay registers of stages 4 to 9 and the output delay, which open on valid samples, and the eight entries of the input FIFO on ``clk_sample``, which open on their writes. The gated banks of the other units are listed below, with the flip-flops of the RTL behind their gates as the gate-enable check reads them: 111 gates over 5,288 flip-flops, besides the 12 memory gates and the 15 of release 1.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind them
     - Enable terms
   * - ``u_symbuf``
     - 12
     - 784
     - one row field for each FFT output lane, on a valid sample of that lane; each macro address, on a write or a read; each held row, on its return from the macro
   * - ``u_interp``
     - 8
     - 520
     - the frame's fields, on ``frame_end``; its ages and output flag, on ``frame_ready``; the phase set-up; each pilot phase's fraction, on its look-up; the read counter, on set-up or a grant, and the reset; the row, on its arrival
   * - ``u_pilot``
     - 27
     - 1,030
     - the frame fields, on ``frame_start``; their copy for the decision, on ``frame_end``; the hold-off counts and phase ages, on a decided good frame, and the reset; the places of the movable history rows, on a move, and the reset; the history row, on the sweep or a pilot; the detector's even pair, at the frame's half, and its odd pair, on the decision; the loop error's carrier and pieces; the eight split accumulators, on a clear, an add or a carry
   * - ``u_loops``
     - 19
     - 760
     - the frame fields, on a request; the sums, when the pilot unit hands them over; each scaling step, in its state; ``omega_theta`` and ``omega_tau``, ``err_phase`` and ``err_timing``, ``theta``, ``tau`` and the active mask, in their states and on the reset; the divider's registers, in their states
   * - ``u_combiner``
     - 30
     - 1,797
     - the frame records, on their writes; the carrier counter and next row, on a load or an advance, and the reset; the slot, weight and read fields, in their phase; the rows, on a fetch; the output queue's entries, on their push, and its port, on a pop; each step of the quotient and the reciprocal
   * - ``u_tracker``
     - 2
     - 120
     - the descriptor queue, on a descriptor, a start or a re-alignment; the current descriptor, on a start
   * - ``u_input``
     - 4
     - 65
     - the framer's count, on a joined sample, and the reset; its frame fields, on an accept; its live fields, on a start or a re-alignment, and the reset; the capture's period counter, on a start or while counting, and the sample reset
   * - ``u_regfile``
     - 4
     - 65
     - ``SCALE`` and ``LOOP``, on their writes; the output count, on an output frame, each with the reset; the read data, on an access
   * - ``u_regport``
     - 2
     - 51
     - the access fields, on a start; the read data, on completion, and the register reset
   * - ``u_errors``
     - 3
     - 96
     - the latest and held reports, on their loads; ``err_phase`` and ``err_timing``, on a new report or while ``sample_run`` is low

Clock tree
==========

``clk_core`` enters at the north edge and its tree is rooted near the die centre. The memories' clock pins are taken off the register tree and driven from a branch of their own ahead of the flip-flops that drive the memory inputs. The memories' views are typical only and ask for 50 ps of hold at every corner, while clock delays at FF are about 0.55 of those at SS. The advance of a memory's clock over its input flops is therefore specified at FF, as 50 ps plus the spread of the flops' arrivals, which is about 90 ps at SS. That costs the memory input paths 90 ps at SS, which still leaves them about 600 ps, and gives it to the memory output paths (218 ps clock to output plus 10% derate). Clock wires are estimated at the M5 resistance until the tree is built, and from then on from the extraction rules. ``clk_sample`` and ``clk_reg`` have small trees near the west and south pins. After the tree is built, the constraints are read again, so that the port budgets count from the mean clock arrival at the port registers.

The leaves of the memory branch are the memories' clock gates. Each row of memories is split into groups of up to four, and each group has a trunk buffer (BUFx24) three quarters of the way from the nearer end of the root net (the north pin or the register tree's root buffer) to the middle of the group. The stars must stay short, because a gate's clock pin is 6.5 fF against about 1 fF for the leaf buffer that it replaces. One trunk that drove the seven gates of the south row over a star of up to 100 um left them only 20.2 to 38.5 ps ahead at FF in trial 9a. The wire to the south row runs about 190 um from the north pin and is as slow at FF as at SS, while the register tree speeds up. Four BUFx12f buffers therefore stand ahead of the register tree's root buffer, on its side of the root net only, and delay every flop by about 45 ps at FF but not the memory branch. Delay buffers (BUFx2) ahead of a gate then take back the lead while it stays 5 ps above 60 ps at FF, the margin covering the repair and legalization after the branch (layout run 11a). The tree stage fails if a memory leads its earliest driving flop by less than 60 ps at FF after the tree (50 ps and 10 ps for routing). After routing the bar is the memories' own 50 ps. Layout run 12 left every memory 64.5 to 81.0 ps ahead at FF after the tree and 65.6 to 81.7 ps after routing.

.. list-table::
   :header-rows: 1

   * - Advance of each memory over its earliest driver
     - Layout run 7 (release 1.0), routed
     - Trial 9m, after the tree
   * - at FF
     - 57.8 to 72.9 ps
     - 62.2 to 74.6 ps
   * - at SS, from the drivers' mean arrival
     - 155 to 171 ps
     - 138 to 200 ps

Trial 9m is the clock tree stage alone on the RTL with the memory gates and without the bank gates, and its ``clk_core`` setup after repair at SS was +11.5 ps. Its lead at SS is more than the 90 ps estimated, as in layout run 7, because the branch is mostly wire, whose delay does not shrink at FF as a cell's does. The memory input paths absorb it. The advance after routing with the gates, and with the bank gates in the register tree, has not been measured yet.

Hold is repaired once, after the tree, on wire estimates taken from the extraction rules that sign-off uses, and on the global routes only where an end misses the 5 ps margin. After detailed routing the block is extracted, and each end still under 5 ps gets one hold buffer (HB1xp67, RVT) in front of it, with every placed cell held and only the changed nets routed again, for up to three rounds: 5 buffers on layout run 19 and 11 on run 20. The kit's hold cells (HB1xp67 to HB4xp67) are allowed for it. A scan link joins QN to SI directly. Where both flops hang on one leaf net of the tree, the clock-to-QN covers the SI hold with its 10 ps uncertainty: in layout run 14 none of the 10,720 such links took a hold buffer, and 290 carried another buffer. A link between two leaf nets took a hold buffer in 37% of cases (3,143 on 8,399 links), so the chains are stitched again by leaf once the tree is built (below). A memory output captured directly at SS sees the lead above against a clock-to-output that the typical-only view keeps at 218 ps. Layout run 7 has 2,446 hold buffers, 1,504 of them on scan links (run record Hold repair). The longer lead of the gated memory branch at SS adds hold buffers on the memory outputs: the repair after the tree added 2,178 in trial 9m against 1,746 in trial 9d, whose lead was shorter.

The scan chains are first stitched by location after a rough global placement, before the tree exists, as vertical stripes of the core walked in 4 um bands. Once the tree is built, and before hold is repaired, they are stitched again by leaf net. Each clock keeps its chains, each chain keeps its length and its scan ports (1,810 flops on chains 0 to 4, 1,809 on chains 5 to 9, 1,094 on chain 10 and 77 on chain 11), and the scan ports keep their buffers. The leaves of a clock are sorted by the x of their centre and cut into one stripe per chain, so that a leaf is split only where a stripe ends. Each stripe is walked from south to north in bands, west to east and back by turns, with the band height (4 to 32 um) that gives the shortest links, and the flops of a leaf are taken nearest first. Where two pieces in a band lie within 2 um of each other in x, the later-clocked at FF goes first. A flop that loads from another clock within four gates, a synchronizer's first stage among them, and a spare flop never end a chain. Repeaters that served only the old links are removed, and the design is repaired for slew and capacitance again before the timing repair.

Power grid
==========

The rails are on M1 and M2, with straps on M5 (0.216 um every 5.4 um) over cells and memories, and a mesh on M6 (horizontal) and M7 (vertical) of one 0.544 um strap of each net every 2.176 um, which is 25% of each layer per net and leaves half of M6 and M7 for signals. The memories' M4 supply pins meet the M5 straps. The supply pins are M7 shapes at the block edge only, at the strap ends on the north and south edges and along the west and east edges. The grid is fed there and nowhere else. M8, M9 and their vias are removed from the technology, routing and extraction views at set-up.

The limit is 3% per rail, 21 mV at the typical 0.7 V. With the twelve memories at 4 mW (48 mW) and about 40 mW of logic, the current is about 130 mA per rail. The kit gives M6 and M7 11.9 and 12.5 ohm/um at the 0.032 um minimum width, about 0.38 ohm per square, so a mesh at 25% per net acts as a sheet of about 1.5 ohm per square for each net. A square sheet that carries a uniform load and is held at all four edges drops 0.074 I R at its centre, which is 14.6 mV here. That leaves about 6 mV of the budget for the vias, the M5 straps and the rails. The sign-off run of layout run 7 measured 127.0 mW on the workload (83.9 mW of it in the memories) and a static drop of 11.9 mV (1.70%) on the worst rail, fed at the M7 edge pins alone.

Power
=====

Every power figure of the block is an estimate, because the memories have typical-only views. The sign-off of release 1.1 (layout run 8, commit c20d2e9) gave 127.17 mW on the ``workload`` run at the typical corner. Of that, 48 mW is the fixed 4 mW of each memory and 34.2 mW is the memories' clock pins, which the views charge 1.345 pJ on every edge of ``clk_core`` whether ``ce_in`` is set or not. The register clock pins draw 19.1 mW and the clock tree 8.9 mW.

The saving that the clock gates can reach on that run is about 29.8 mW: 23.1 mW from the 12 memory gates and 6.8 mW from gates on the 77 register banks of 8 flops or more (4,593 flops) that load in fewer than half of their clock's cycles (run record Power analysis for clock gating). The goal of release 2.0 is a ``power_mw`` of at most 108.1 mW on the ``workload`` run in its sign-off, 15% under the 127.2 mW of release 1.1. By the estimate the gates reach 97.3 mW, which leaves 10.8 mW for what it does not count, such as the enable logic, added hold buffers and changes of the upper tree. The memory gates alone reach 104.1 mW, so the goal cannot be met without them.

Most of the memory saving comes from the views. A memory with a deselect spends no clock energy while ``ce_in`` is low, and on such views release 1.1 would read about 104.2 mW and the memory gates would save less than 0.1 mW. The goal of 108.1 mW holds on either view, but the 15% reduction holds only on the typical-only views.

The sign-off of release 2.0 (layout run 12) measured 96.4 mW on the same run, 24.2% under release 1.1: 11.2 mW in the memories' clock pins, 13.6 mW in the register clock pins and 7.1 mW in the clock tree (run record Power recovery).

Timing budget
=============

The slow corner is SS at 0.63 V and 100 C, with 5% derates early and late on cells and nets (10% on the memories, which have only a typical view) and setup uncertainty of 3% of the period, so a core path has about 870 ps at 943 ps (28.3 ps of uncertainty) and about 767 ps at 833 ps (25.0 ps). A 16 x 16 multiplier does not fit in one cycle there, so every multiplier is split into 16 x 8 halves over two stages, the reciprocal is a table and one Newton step, and no SRAM output passes through more than a register before logic. LVT is the base Vt from release 3.0 on, for flops, clock buffers and logic. SLVT is limited to 25% of the instances by the specification, is used only where repair needs it, and the flow keeps it to 20% or less for a margin; RVT is kept out but for the clock gates that the RTL instantiates and the spare cells.

The port budgets are the specification's: 1.6 ns of input delay on the sample input, 330 ps of output delay on the error reports, 420 ps on the east port and 5 ns on the register port, each counted from the mean clock arrival at the port registers. ``out_ready`` is the one input that enters logic before a flip-flop, and it has about 495 ps after its input delay.

The scan ports take half of their clock's period outside the block. ``scan_en`` reaches the flops and clock gates of all three clocks and has an input delay against each of them. It is timed in ``shift`` mode, where it switches, against the 10 ns clocks, with 5 ns outside and 5 ns to every flop's scan enable and every clock gate's test enable. Hold at each of these pins is checked against the delay on the pin's own clock, and the delays on the other two clocks are not checked for hold there. The crossing exceptions start at the registers and memories of a clock for hold, so they leave ``scan_en`` out. The flow times both modes at once on the mission clocks, where ``scan_en`` never switches. It gives ``scan_en`` 5 ns outside on every clock and a 10 ns bound, which leaves the same 5 ns inside the block, and it repairs hold at every scan and test enable against the pin's own clock, so that the layout meets what sign-off times.

Verification
============

The bit-exact model (model/demod_model.py) follows this specification frame by frame in plain integers. Its generator (model/gen_cases.py) builds the transmitted OFDM symbols (QPSK data of unit power, boosted pilots, a cyclic prefix), passes them through a multipath channel per branch with slow variation, drift and noise at 30 dB, quantizes them to 16 bits, and writes the stimulus, events and expected results of each of the 22 cases into tests/cases/. ``python3 model/gen_cases.py --check`` rebuilds every case in memory and compares it byte for byte. ``python3 model/test_model.py`` checks the model's FFT against a floating-point DFT, the rotation table, the reciprocal and the interpolation weights.

The testbench (tb/demod_tb.sv) was written from this specification and the interface document. It drives the three clocks at their periods, runs the events of a case (register accesses, resets of each domain, output stalls), and compares every transferred carrier, every change of the error reports and every register read with the case. It also checks the output and register-port handshakes, and that nothing is missing or extra at the end. The cases of the data path, framing, resets and registers are:

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``workload``
     - sustained traffic at the minimum prefix with ``out_ready`` high; reports ``symbol_cycles`` and gives the activity for power
   * - ``backpressure``
     - as ``workload`` with random and long ``out_ready`` stalls within the stall budget
   * - ``reset_core``
     - core reset in mid-frame with a register access pending and one in the first cycles after release, then a core reset of one cycle in the last history read of an output frame, whose carriers must not appear
   * - ``reset_sample``
     - sample reset in mid-frame, zero fill, ``SAMPLE_CUT``, and a second one that outlasts the zero fill, so that the frame closes on a zero sample
   * - ``reset_reg``
     - register reset during an access and an access in the first cycle after it
   * - ``framing``
     - valid samples before the first start, an early start, a long symbol, a dropped start and a bad frame on a time-varying channel
   * - ``registers``
     - writes of ``SCALE``, ``WEIGHT`` and ``LOOP`` in mid-frame, ``ID``, ``STATUS`` clear, and all nine stages halving, which makes the loop sums small
   * - ``full_scale``
     - full-scale input, a zero channel on every branch, a tiny weight sum
   * - ``ramps``
     - phase ramp of 0.05 rad and a timing ramp per symbol, followed by ``err_phase`` and ``err_timing``
   * - ``overrun``
     - a stall beyond the budget, ``OVERRUN``, and the next frame intact
   * - ``phase_start``
     - transmission starting at pilot phase 2, re-aligned after two frames
   * - ``reset_bypass``
     - functional traffic with ``scan_mode`` at 1, so the reset pins act without their synchronizers, and a core reset with register reads during it

The sign-off runs the 18 cases above and below. Five more cases, run by ``make frames`` in the same testbench at both core periods, bring the FFT output of a frame within a few cycles of the frame before. ``make frames-faults`` runs the first four on the sources as they were before each frame had its own fields, sums and history rows, and ``close_realign`` on the sources without the stale frame, where each fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``close_frames``
     - the start of symbol 13 on its sample 30 and an extra start on sample 31 of symbol 14, so that the bad frame from sample 30 follows frame 12 within a few cycles at the FFT output; frame 12 is output with its drift update and error report
   * - ``close_loops``
     - as ``close_frames`` with the start of symbol 14 lost too, so that the following frame is good and output, and takes the loop states from before the drift update of frame 12
   * - ``short_prefix``
     - prefixes of 12, 20 and 28 samples before symbols 13, 17 and 21, with both loops off, so that frames 12, 16 and 20 (pilot phase 0) write movable history rows while the grid of the frame before is read
   * - ``short_warmup``
     - no prefix before symbol 4, with both loops off, so that frame 4 follows frame 3 at once during the warm-up
   * - ``close_realign``
     - the start of symbol 16 lost, so that frame 17 re-aligns, no prefix before symbol 20, so that frame 18 follows frame 17 at once and is stale, and a sample reset in symbol 26, so that frame 25, the next of frame 18's phase after frame 21, is bad; output resumes at frame 29

A run of the testbench can name a list of cases (``+test=framing,branch_hold``), because the sign-off takes twelve bench runs at most. The first case runs as it does alone. Then all three resets are held low for 16 sample cycles, the testbench clears its own checking state, and the next case runs from its cycle 0, as after power-up. Each case of the branch mask follows one of the cases above in this way, and ``workload``, ``backpressure``, ``reset_core``, ``reset_sample``, ``registers`` and ``reset_bypass`` run alone, so the 18 cases take twelve runs. The cases of the branch mask are:

.. list-table::
   :header-rows: 1

   * - Case
     - After
     - Content
   * - ``branch_interference``
     - ``ramps``
     - branches 0 to 2 at signal power S and branch 3 with interference of about 100 S per carrier, ``BRANCH`` at 0x7 from before traffic: output continues with no re-alignment (E1)
   * - ``branch_off``
     - ``overrun``
     - every branch disabled for four frames on a phase ramp: carriers 0 with ``out_weight`` 0, ``theta`` advancing by exactly ``omega_theta`` a frame, no re-alignment, then the hold-off of all four branches; a bad frame while disabled, and a dropped start after it, which shows that the previous offset survived (E1)
   * - ``branch_return``
     - ``phase_start``
     - branch 3 masked while jammed and enabled again, through its hold-off, with a bad frame inside the hold-off that does not count, and ``BRANCH`` read in every frame (E2)
   * - ``branch_switch``
     - ``full_scale``
     - the effective mask changed between consecutive output frames (0xF, 0xE, 0xA, 0x5, then 0xF again after the hold-off), writes in mid-frame and just after a start, both views read in every frame (E3)
   * - ``branch_reset``
     - ``reset_reg``
     - a register reset during a ``BRANCH`` write and an access in the first cycle after it, a sample reset with a mask set, and a core reset with one branch disabled and one held off, after which ``BRANCH`` reads 0xF0F
   * - ``branch_hold``
     - ``framing``
     - all four branches in hold-off at once with a bad frame among them, and a start that comes before the previous frame's grid is complete

Every carrier of every case is compared with the model. No port shows in which core cycle a start is accepted, so the cases place their writes at least 12 sample cycles away from a start. A write in the very cycle of an accepted start is tested at the unit level instead (tests/unit/branch_tb.sv, below).

The FFT latency of exactly 2048 valid samples, the 24-cycle latency from symbol-buffer read to port and the 400-cycle latency from a frame's last FFT output to its grid are assertions in the RTL and hold in every run. The FFT and the combiner also have unit testbenches (tests/unit/) that compare them with the model over scalings, bubbles, full-scale inputs, 14-bit words and backpressure. The combiner's testbench also runs frames whose effective mask changes from one frame to the next, from all four branches down to none, at 16 and 14 bits. The pilot unit's testbench (``python3 tests/unit/pilot_unit.py``) counts every access of the history macro in 26 frames of all four phases, three of them bad, checks that each pilot row is read once and then written, and reads all 171 rows back through the interpolator's port against the model. It also checks the phase decision, the hold-off counts, the effective mask and the loop sums of each frame under its ``ENABLE``. In the masked frames the disabled branches carry 16 times the amplitude of the enabled ones, so a disabled branch that entered the phase decision would move it.

The frame fields have a testbench of their own (tests/unit/branch_tb.sv, run by ``python3 tests/unit/branch_unit.py``) around the register file and the input stage. Its symbols of 576 samples last a whole number of core cycles, so every start is accepted at the same point of the clock pattern, and a ``BRANCH`` write can be performed a set number of core cycles from an accepted start: two cycles and one cycle before it, in its cycle, and one cycle after it. Each frame must carry the ``ENABLE`` that the interface document gives for that cycle (Requests that meet). The test runs four times, at three periods and four phases of the sample clock against a 1 ns core clock. ``make unit-faults`` runs it on two framers that latch ``ENABLE`` one cycle after and one cycle before the accept, and it must fail on both.

The sign-off command's mutant check (``signoff run signoff/demod.toml --only design,bench,coverage,mutants -j 4`` on commit 52985d8) caught 30 of 30 mutants over all modules and 17 of 20 in control logic, with 2 more proved equivalent. The same run gave 98.0% line and 96.2% branch coverage. The lost reset of ``row_valid`` in the interpolator is caught by ``reset_core``. A core reset that lasts exactly three edges and falls in the cycle of a grid's last history read leaves that read's valid bit in the row pipeline, and the interpolator then writes row 170 again and signals a complete grid after the reset, so the combiner outputs a frame that the interface forbids. One edge earlier or later the bit is lost, which is why the reset is placed by the schedule above. Three survivors remain:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports shows it
   * - reset of ``step`` in the quotient removed
     - ``step`` shifts the start pulse, which is ``phase == 3`` of the combiner's slot counter, through three stages. At the first edge of a core reset ``phase`` becomes 0, so the start pulse is 0 for the rest of the reset and for the first three cycles after it, and every bit of ``step`` has left the register by the third edge after release, whatever the length of the reset. While a bit remains, it only loads ``limit``, ``negative``, ``low_product``, ``high_product``, ``product``, ``out_i`` and ``out_q`` from the stage before. No carrier is in the combiner then, because a core reset clears the frame records and slot valid bits and the first carrier after a reset waits for the warm-up of eight frames. That carrier's own start pulse reloads each stage in order before the stage is read, so every output is the same as without the mutant.
   * - reset of ``grid_ready`` in the interpolator removed
     - ``grid_ready`` copies ``last_write``, which keeps its reset. At the first edge of a core reset ``grid_ready`` takes the old ``last_write``, which is 1 only if the previous cycle wrote the grid's last row, and ``last_write`` becomes 0. At the second edge ``grid_ready`` becomes 0 and stays 0 until a grid is written again. In the cycle between, the only loads of ``grid_ready`` are the interpolator's ``busy`` flag and the combiner's record count, write pointer and record store. At the second edge the first three take their reset values, and the record store is overwritten by the next record before it is read. The synchronizer holds ``rst_n`` low for at least two edges, and with ``scan_mode`` at 1 the interface requires the pin low for two ``clk_reg`` cycles (at least 21 core edges), so the stray pulse never reaches a running combiner.
   * - history read requested on branches 1 to 3 instead of 0
     - Each pilot reads its row three times, in the cycles of branches 1 to 3, and the last read delivers the same row in time for the write, so the history and the loop sums are unchanged. The extra reads only take history cycles from the interpolator. The grid's last read is granted about 200 cycles after a frame's last FFT output (the drain of 20 cycles, the decision and setup, and 171 reads), and with regular starts the next frame's first FFT output, and with it its first pilot, comes at least 276 cycles after it at the minimum prefix, so the grid never waits for a pilot. The pilot unit's testbench catches the mutant by counting the reads (129 instead of 43 a frame).

The same check on the RTL with the branch mask (the sign-off run of commit c20d2e9, release 1.1) caught 30 of 30 and 17 of 20, with 98.4% line and 97.0% branch coverage, and left the same three survivors.

On the gated RTL of release 2.0 the check caught 30 of 30 and 16 of 20. The fourth survivor held the register port's read gate open (its reset term stuck at 1), so that ``reg_rdata`` follows the register file's read data before ``reg_ack`` rises. The locked testbench reads ``reg_rdata`` only while ``reg_ack`` is high, so it cannot see this. The register port testbench (tests/regport/regport_tb.sv) is an extra bench of the sign-off configuration. It checks ``reg_rdata`` at every edge of ``clk_reg`` against the interface document (Register port): 0 while ``rst_reg_n`` is low, the access's data at the edge where ``reg_ack`` rises, and no change at any other edge. It catches that mutant, and the check then counts 17 of 20 with survivors 91, 92 and 100. ``make regport-faults`` runs it on a copy of the RTL with the read gate held open, which it must fail. A run with ``--release`` counts the locked testbench alone, and so 16 of 20.

Release 2.2 patches the register port testbench with the rule that ``reg_rdata`` reads 0 in every cycle in which ``reg_ack`` is low, and adds back-to-back accesses, each reset alone in mid-access and an access in the first cycle after each reset. On the patched RTL the check caught 30 of 30 and 17 of 20 with the patched bench, 16 of 20 by the locked testbench alone, and left survivors 91, 92 and 100. ``make fix-regport-faults`` runs the patched bench on the RTL of release 2.1, which it must fail.

The mutant in the framer's zero-fill path shows only when a cut frame closes on a zero sample. While entries can still join a fill, such a framer pops the FIFO on zero samples and reads stale entries, so whether the close falls on a zero depends on the timing of the crossing. The second sample reset of ``reset_sample`` therefore outlasts the zero fill and the loop update that the fill releases, so that no entry can join the frame. The generator places it at the first position where the model shows this with 50 sample cycles to spare, and stops with an error when the model shows an entry joining that frame.

Checks of gating, drop-in and spares
------------------------------------

``make check-gate-enables`` elaborates the RTL into generic flops and logic and takes each clock gate in turn, with the flops and memories behind it, through any gates that it clocks. A reset is a reset pin, a reset synchronizer's output, or a flop loaded from these alone (the error report's ``sample_run``). Every synchronous reset of those flops that such a reset drives, set alone to its active level with every other input of the enable unknown, must force the gate's enable high. A reset that reaches the enable only as a mask (valid and not clear) therefore fails. A zero that a flop loads under a data condition (an unused interpolation fraction, a register read on a write) acts only in cycles that the gate passes anyway, and is not judged. Other clears that act outside a bank's loads are covered by the bench and the equivalence checks, not by this one. A gate must also drive at least one flop or memory, and its clock must reach nothing but their clock pins and other gates. The check fails on a copy of the RTL whose drift gate in the loops lacks its reset term (``make check-faults``).

``make check-dropin`` compares the final DEF with a table of release 1.1 (checks/dropin_1_1.json), which ``make dropin-table`` writes from the final DEF of release 1.1 (commit c20d2e9). The die, every signal pin with its direction, use, layers, shapes and place, the order of the pins along each edge, every supply pin shape, and the master, place and orientation of each memory must equal the table.

``make equivalence-final`` proves the final netlist equal to the RTL with the equivalence checker. The sign-off's own check proves most compare points and runs the rest on 20,000 random cycles with ``scan_en`` at 0 only. In the sign-off run of commit c20d2e9 those were 1,907 of 59,139, all in the combiner.

``make check-spares`` reads the final DEF with the cell and memory LEFs, flow/spare_mix.tsv and the flow's don't-use list. It fails unless every island holds exactly the mix of its kind, every spare master is allowed by the flow (the spare flops being SDFH like every scan flop) and none is SLVT or a clock gate, the total area lies within 0.75% to 1.25% of release 2.0's cell area, every combinational input is on its island's proper tie net, every combinational output is open, and every spare flop has D on its island's tie-low net, SE from ``scan_en``, a clock traced through buffers alone to ``clk_core``, and a place on a chain traced from ``scan_in`` to ``scan_out``. It also fails unless every standard cell outside the channels lies within 20 um of an open-row island and every channel holds one channel island in the middle third of its depth. The distance of the cells in the channels is printed and not judged. With a fix's map (``SPARES_MAP``) it also reports the spares that the map uses, checks each mapped pin on the net that the map gives, holds every other spare to the rules above and fails on a used spare that the map does not list. ``make check-spares-faults`` runs it on six bad copies of the final DEF, on a copy with a spare in use that the map does not list and on the release's DEF with a map whose net is missing, all of which it must fail, and on a copy with a mapped spare in use, which it must pass. The other own checks count spares by name and print them: the scan shift and the scan chain table per chain, the SLVT share and the utilization in their totals, and the hold report under the class of each buffer. The gate-enable check reads the RTL, which holds no spare.

``make check-mask-layers`` compares a fix's GDS with its release's, layer by layer and exactly: every cell below the top, every placed instance with its transform, and the top cell's own shapes and vias. It lists each layer that changed with the box of the changes, and fails if a cell or instance differs or a layer outside the allowed list (M1 to M4 and V1 to V3) changed. ``make check-mask-layers-faults`` runs it on copies of the release's GDS with an M5 shape added, an instance moved by one grid step, the file cut short and no top cell, which it must fail, and with an M3 shape added, which it must pass.

``make signoff`` runs them all after the sign-off command, on the release's layout and then on the fix's (``make fix-checks``), each check naming the layout and sources it read. For the fix, the reset and gate-enable checks read the patched sources, the scan shift, SLVT and drop-in checks the fix's netlist and DEF, the spare check the fix's DEF with its map, and the equivalence checker proves the fix's netlist equal to the patched RTL. ``make check-faults`` runs each check on a bad input, which it must fail: a gate whose enable lacks the reset of its bank, and final DEFs with a memory moved, a pin on another layer, and no pins or components.
