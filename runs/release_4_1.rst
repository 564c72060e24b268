Release 4.1
===========

Release 4.1 mends five faults of release 4.0 and lays out both outlines again
with the mended RTL and constraints: layout run 19 on the base outline and run
20 on the compact one. Runs 17 and 18, laid out before the fifth mend, were
never signed off: their sign-off runs were stopped before their verdicts.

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

==================  ==========================  ==========================
Case, both periods  Sources of release 4.0      Release 4.1
==================  ==========================  ==========================
close_frames        BENCH FAIL (frame 12 lost)  BENCH PASS
close_loops         BENCH FAIL                  BENCH PASS
short_prefix        BENCH FAIL (carrier 190)    BENCH PASS
short_warmup        BENCH FAIL                  BENCH PASS
==================  ==========================  ==========================

``make frames`` and ``make frames-faults`` run them. The 18 locked cases, the
unit testbenches and ``python3 model/gen_cases.py --check`` pass unchanged.
Synthesis gives the pilot unit 2,481 registers, 66 more.

Stale frame after a re-alignment
--------------------------------

A frame whose FFT output began before the re-alignment of the frame before it
kept its old pilot phase, wrote its pilots under that phase and counted as an
observation of it, so the warm-up could complete on it. In ``close_realign``
(the start of symbol 16 lost, no prefix before symbol 20, a sample reset in
symbol 26) frame 18 follows frame 17's re-alignment at once, frame 25 is bad,
and the sources before the mend output frames 26 to 28 on a grid that
extrapolated frame 18's observation of data carriers. Such a frame is now
stale: it still writes the history, but it changes no age or count, its offset
is neither compared nor kept, and it is not output. Two observations of every
phase follow before the warm-up completes, so output resumes at frame 29. The
mend adds two flops to the pilot unit (the stale bit and its copy in the frame
record).

==================  ==========================  ==========================
Case, both periods  Sources before the mend     Release 4.1
==================  ==========================  ==========================
close_realign       BENCH FAIL                  BENCH PASS
==================  ==========================  ==========================

``make frames`` runs it with the four cases above, and ``make frames-faults``
runs it on a copy of the sources without the stale frame
(tests/frames/unmended_stale.patch). The 18 locked cases and
``python3 model/gen_cases.py --check`` pass unchanged, and so do the unit
testbenches (``make unit``).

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

Layout runs 19 (base) and 20 (compact) carry every mend. The base placement
first took one end behind a ``scan_in`` budget from +5.2 ps at global route to
-2.3 ps on the routed wires (run 19a). The resizer's hold repair, run on the
extracted routed block, padded 1,643 ends for 5 under 5 ps (19b), so the flow
now has a routed hold stage (flow/route_hold.tcl) that puts one hold buffer in
front of each end under 5 ps with every placed cell held, and routes only the
changed nets again: 5 buffers on the base outline and 11 on the compact one.

=============================  ==========================  ==========================
Figure                         Run 19, base                Run 20, compact
=============================  ==========================  ==========================
setup at SS, flow's timer      +7.2 ps                     +10.8 ps
hold at FF, flow's timer       +5.2 ps                     +5.0 ps
global route overflow          none                        none
router DRC                     0                           0
hold buffers, all / scan       2,002 / 298                 2,107 / 331
SLVT share                     11.8%                       11.4%
memory clock lead at FF        65.4 to 81.3 ps, routed     64.0 to 78.1 ps, routed
                               67.1 to 83.4 ps             66.6 to 83.0 ps
scan chains                    1,817 x 3, 1,816 x 7,       the same
                               1,094, 77
final DEF, netlist (md5)       6cee6a78, d2076760          79a59943, b9c9dd3c
=============================  ==========================  ==========================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
6467984 (a fresh clone with an empty build folder, 8 threads, beside short
checks of the working tree) on 2026-12-23 and took 119 minutes. It built runs 19 and 20 from
the RTL with final DEFs and netlists identical to the working tree's, and
gave::

  SIGNOFF PASS demod_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod_compact_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================  ============  ============  ============  ============
Figure (sign-off)                 demod_1200    demod         compact_1200  compact
================================  ============  ============  ============  ============
setup at SS, func                 +13.8 ps      +120.5 ps     +16.2 ps      +122.9 ps
hold at FF, func and shift        +4.7 ps       +4.7 ps       +4.6 ps       +4.6 ps
power on the workload (estimate)  99.70 mW      97.72 mW      99.84 mW      97.86 mW
static IR drop                    1.54%         1.49%         1.41%         1.36%
standard-cell area                13,350.4 um2  same          13,404.4 um2  same
routed wire                       415,137 um    same          421,601 um    same
exceptions / excepted endpoints   18 / 60,254   18 / 60,254   18 / 60,254   18 / 60,254
================================  ============  ============  ============  ============

Every own check passed on both layouts: floorplan, utilization, four-state
reset, scan shift through all 12 chains, SLVT share, stack, drop-in (base) or
pin order (compact), gate enables, spares, the hold report, the read-back of
every hand-off view and the scan chain tables, and the equivalence checker
proved both final netlists equal to the RTL. The run wrote runs/signoff.csv
and the integration tables (doc/scan_chains.rst, doc/scan_chains_compact.rst,
doc/spare_islands.rst, doc/spare_islands_compact.rst, doc/pins_compact.rst),
which are committed from it. The record's exceptions grow from 17 to 18 and
its excepted endpoints from 4,788 to 60,254 with the scan_en constraints.

What failed or went unchecked
-----------------------------

- Standard-cell area on the base outline is 13,350.4 um2, over the target of
  13,350 um2 by 0.4 um2, the five buffers of the routed hold stage (0.44 um2).
  On the compact outline it is 13,404.4 um2, over by 54.4 um2, and
  the routed wire is 421,601 um, over the target of 419,686 um by 1,915 um
  (0.46%). All three stand in signoff/pending as the project's own rows; every
  sign-off check passed with them.
- Mutants 17, 92 and 93 survive the locked testbench at both grades. Mutant 17
  holds the first stage of the register reset's synchronizer into the core at
  1; the register port testbench's register-reset cut fails on the sources
  without that synchronizer, but was not run on the mutant.
- ``signoff run --release`` was not run on release 4.1.
- Runs 17 and 18 were never signed off; their sign-off runs were stopped
  before their verdicts.
