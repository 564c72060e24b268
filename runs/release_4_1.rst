Release 4.1
===========

Release 4.1 mends four faults of release 4.0 and lays out both outlines again
with the mended RTL and constraints: layout run 17 on the base outline and run
18 on the compact one. Both layouts were built by
``make signoff-outline OUTLINE=base SIGNOFF_ARGS=--record`` and the same with
``OUTLINE=compact``, run side by side with 8 threads each on commit b51e8c1.
Their sign-off runs were stopped before they ended, so release 4.1 is not
signed off, and the layout figures below are the flow's own.

Closely following frames
------------------------

The pilot unit loaded every frame field, and cleared the phase detector and the
loop sums, on the next frame's first FFT output, and decided a frame 20 cycles
after its last one. A frame whose FFT output followed within those cycles (lost
and extra starts with every prefix kept, or a prefix under 64 samples) spoiled
the decision, the drift update and the error report of the frame before, and
its phase 0 pilots could rewrite history rows before the grid of the frame
before had read them.

Each frame now keeps its own fields for the decision, the detector compares its
even sums at the frame's half and clears the odd ones there, the loops take the
loop sums 17 cycles after the last FFT output, rows 0, 8 to 168 have a second
place for a frame that writes them while the grid is pending, and a pilot's
read waits for the last write of the frame before. The specification states
what holds for the following frame (Schedule and latencies).

==================  =========================  ==========================
Case, both periods  Sources of release 4.0     Release 4.1
==================  =========================  ==========================
close_frames        BENCH FAIL (frame 12 lost) BENCH PASS
close_loops         BENCH FAIL                 BENCH PASS
short_prefix        BENCH FAIL (carrier 190)   BENCH PASS
short_warmup        BENCH FAIL                 BENCH PASS
==================  =========================  ==========================

``make frames`` and ``make frames-faults`` run them. The 18 locked cases, the
unit testbenches and ``python3 model/gen_cases.py --check`` pass unchanged.
Synthesis gives the pilot unit 2,481 registers, 66 more.

Resets across the crossings
---------------------------

The register port completed an access at the first ``clk_reg`` edge of a core
reset, the error report took a report at the first ``clk_sample`` edge of a
core or sample reset, and the core performed a register access whose register
reset had begun. The port's ``complete`` and the report's take now see the
synchronized reset of the other side directly, and the register reset is
synchronized into the core domain to stop the core's accesses. The framer's
assertion ``four_branches`` also needs the reset high at the four edges it
looks back over.

=====================================  ==================  ============
Test                                   Release 4.0         Release 4.1
=====================================  ==================  ============
register port, write in 41 to 49.9 ns  reg_ack in reset    48 accesses, PASS
register port, register reset cut      write performed     PASS
reset pulses of 200 to 500 ps          13 of 16 fail       20 of 20 pass
report cut by a reset                  4 of 4 fail         pass
=====================================  ==================  ============

A decision at the very edge where a reset pin falls can still resolve either
way in the flops that it reaches. That window is that of any asynchronous
reset and is not tested.

scan_en hold in every domain
----------------------------

scan_en had an input delay on ``clk_core`` alone, so the crossing exceptions
removed its hold checks to the 1,171 flops and 12 clock gates of
``clk_sample`` and ``clk_reg``, in shift mode and in the flow. It now has a
delay on each clock, hold is checked at each enable against its own clock, and
the hold exceptions of the crossings start at the registers. On the routed base
layout of release 3.1 the new ends had no path before and meet hold by 189.4 ps
at FF after. ``make check-scan-enable`` holds this on a small netlist, and
``make check-scan-enable-faults`` fails on the old constraints.

Layout
------

=============================  ==================  ==================
Figure                         Run 17, base        Run 18, compact
=============================  ==================  ==================
setup at SS, flow's timer      +10.1 ps            +4.2 ps
hold at FF, flow's timer       +4.8 ps             +4.8 ps
global route overflow          none                none
standard-cell area             13,377.1 um2        13,391.1 um2
clock tree leaves (clk_core)   809                 763
final netlist against RTL      EQUIVALENT          EQUIVALENT
final DEF, netlist (md5)       12cb2eed, 8d20f782  3d26b03f, 5fcc87e3
=============================  ==================  ==================

The base outline now routes with the corner columns at bank B alone (runs 17a
to 17d), and the tree builds leaf clusters of up to 64 sinks over 30 um, since
its own clusters swung between 11 and 37 sinks on placements of one RTL and
moved the clock power by 0.55 mW (runs 17d and 17e). Trial 18b, signed off for
timing and power alone, gave +14.6 ps of setup, +3.5 ps of hold and 99.97 mW at
1.2 GHz on the compact outline; trial 17d gave +15.5 ps, +4.4 ps and 100.7 mW
on the base outline, over its goal of 100.2 mW, before the leaf clusters were
set. Run 17's scan shift check passed (12 chains, 19,332 flops with 85 spares).

What failed or went unchecked
-----------------------------

- Sign-off of runs 17 and 18 at both grades did not end: the four runs were
  stopped before their verdicts. Function, bench, coverage, size, placement,
  structure and grid had passed at 1.2 GHz on both layouts.
- Power of runs 17 and 18 is not measured. The base outline's goal of 100.2 mW
  at 1.2 GHz was missed by trial 17d (100.7 mW).
- Setup of run 18 is +4.2 ps at the flow's timer, under the +10 ps target
  unless sign-off reads it better, as it did for trial 18b (+9.1 and +14.6 ps).
- Standard-cell area is 13,377.1 and 13,391.1 um2 against the target of
  13,350 um2. The mend adds 43 um2 in the pilot unit.
- The compact run's scan shift check shared its work folder with the base
  run's and failed there; it was not run again alone.
- The hand-off views, the read-back, the hold report, the wire and the record
  of runs 17 and 18 were not written, so the integration tables stay those of
  releases 3.1 and 4.0.
- The sign-off's record of the exceptions grows from 17 to 18 and the excepted
  endpoints from 4,788 to 59,451 with the scan_en constraints, and each shift
  timing session takes about three times as long (656 s for 225 s).
