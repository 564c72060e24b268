Core reset through the scan bypass
==================================

The first check of the crossings on the placed design (``signoff run
signoff/demod.toml --only crossings``) passed every listed FIFO, handshake and
held-word crossing, and failed the reset scheme of ``rst_core_n``::

  fail reset/rst_core_n: rst_core_n to u_combiner.active: stage 1 of 2
  (u_combiner.active) must feed one flip-flop of its own clock and nothing else,
  ... and 596 more

Cause
-----

``reset_sync`` drives ``rst_out_n = scan_mode ? rst_in_n : stages[1]``. The
core's synchronized reset also clears the synchronizers of the sample and
register domains, so synthesis builds this choice free of glitches, as one
OA222 cell with the consensus term ``(!rst_in_n | stages[1])``. With
``scan_mode`` held at 0 that term still lets the pin through, as far as a
structural search with case analysis can tell, so ``rst_core_n`` reaches every
flop that the core reset reaches: 644 endpoints in mission mode, where only the
two synchronizer flops should see it.

Fix
---

Because ``rst_in_n`` clears both stages asynchronously, ``stages[1]`` is 1 only
while ``rst_in_n`` is 1, and the choice equals
``stages[1] | (scan_mode & rst_in_n)``, which needs no consensus term. A copy of
``reset_sync`` with that line (outside ``rtl/``) was synthesized and timed in
mission mode:

==================================================  ========  ========
Endpoints reached from rst_core_n, mission mode      RTL       Copy
==================================================  ========  ========
reset synchronizer flops                             2         2
other flops                                          642       0
==================================================  ========  ========

The RTL now writes the reset synchronizer's output this way.
