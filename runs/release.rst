Release 1.0
===========

Release 1.0 is commit 6905efa, layout run 7. It was built and signed off on
2026-12-20 from a clean checkout: a fresh clone of the commit with an empty
build folder, so that the kit, the synthesis, every layout stage, the views and
the sign-off all ran from committed files.

``make signoff`` took 20 minutes, with the flow on 8 threads. Its netlist and DEF were identical, byte for byte, to those of the
run 7 built in the working tree before the commit. The sign-off run then gave:

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that had nothing to judge did so for these reasons: nothing is
frozen, since the layout was built afresh; the kit has no antenna rules; no
committed view is listed for comparison with a rebuilt one; the block holds no
hardened block; and no planted fault is listed. The record check passed on all
16 of its figures against runs/signoff.csv, which run 7 had written.

The project's own checks after it all passed: the floorplan check (74 items),
utilization, the four-state reset, the scan shift of all 12 chains, the SLVT
share and the metal stack. So did the hold report and the read-back of every
view, with the scan chains traced in the stitch order.

``signoff run signoff/demod.toml --release`` then ran on the same layout and
gave:

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 19 minutes. The release bars allow nothing open, and signoff/pending
is empty.

Figures
-------

=======================================  ====================
Figure                                   Release 1.0
=======================================  ====================
setup slack, func, SS                    +22.4 ps
hold slack, FF, both modes               +3.9 ps
setup slack, shift, SS                   +3,254 ps
clock latency, ``clk_core``, SS          331 ps
die                                      250.614 x 187.920 um
placed cells, hold buffers               82,809, 2,446
utilization, final                       61.1%
SLVT share                               5.7%
power on the workload                    127.0 mW
static IR drop, worst rail               11.9 mV (1.70%)
DRC markers judged                       0
lines, branches                          98.0%, 96.2%
mutants, all and control                 30 of 30, 17 of 20
=======================================  ====================

Not checked
-----------

- The kit's DRC deck ran on 99 of the die's 494 windows, which the sign-off
  draws; the rest of the die was not checked by the deck.
- The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The memories are black boxes in DRC and LVS, and their timing, power and IR
  figures rest on typical-only views.
- The SPEF views were not read back, and shift mode was not timed through the
  Liberty views.
