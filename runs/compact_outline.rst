Compact outline
===============

Release 4.0 lays out the RTL and the synthesized netlist of release 3.1 on the
compact outline, a 4:3 die of 236.196 x 177.120 um (41,835 um2, 88.8% of the
base die), derived in the block specification (Compact floorplan). Layout runs
16a to 16f tried the compact floorplan, and run 16f became layout run 16, the
layout of release 4.0. Every run here is at 833 ps, on 8 threads, with the
netlist of release 3.1 (md5 of the final DEF of run 16: a007a424). The base
outline's final DEF stayed that of release 3.1 (md5 93e332bb) after every
script change, so the base outline was not signed off again in the working
tree.

Trial of the floorplan
----------------------

Run 16a took the base outline's channel widths (12 and 16 um in the north row,
10 um in the FFT row), the base outline's region adjustments at bank B's east
corners, five root-delay buffers and a placement density of 0.65, and ran to
the GDS. Its first global route ended with no overflow:

    M3              946658        248122           26.21%             0 /  0 /  0
    M5              977692        133992           13.70%             0 /  0 /  0
    Total          4140233        746121           18.02%             0 /  0 /  0
    Tightest area (215.5, 111.7) (217.7, 114.0) um: 123% of what detailed routing can fill; 2.7% of the die is above 100%.

Its sign-off at 1.2 GHz (``--out build/signoff/compact_c1_1200``) passed
every check but the record, which had no row yet: setup +17.5 ps, hold
+4.1 ps, power 99.63 mW, drop 1.43% (10.0 mV) on VDD, cell area 13,298 um2,
and 421,817 um of wire, 0.5% over release 3.1's 419,686 um.

Run 16b dropped the region adjustments at bank B. Its first global route also
ended with no overflow, and the router's tightest area moved over the middle
of bank B, at (196.1, 114.0) to (198.4, 116.3) um, 134%, not at its corners.
The congestion map of the route guides at the south-east corner
(``python3 flow/congestion_map.py ROUTE.guide 4_cts.def
u_symbuf.u_bank_b.u_macro``, nets whose guides cross a gcell against the
layer's tracks there after the 20% reserve) reads the cause. The gcell column
that straddles the bank's east edge keeps 6.1 M3 tracks on the compact die,
where the macro covers 52% of it, and 2.4 on the base die, where it covers
81%:

    layout run 15, base:     gcell x 231.99 um, M3 0 to 1 nets on 2.4 tracks; next column east 12 to 13 nets on 12.7
    layout run 16, compact:  gcell x 217.74 um, M3 4 to 10 nets on 6.1 tracks; next column east 11 to 13 nets on 12.7

The guides cover every gcell that a net may use, so these counts are an upper
bound of what the router places there. No region adjustment remains in the
compact outline, and the detailed router left no violation in runs 16a and 16.

Run 16c rebuilt the tree of run 16b with four root-delay buffers instead of
five. The FFT memories then led their earliest drivers by 62.3 to 72.1 ps at
FF after the tree, against 71.2 to 81.0 ps with five, and two of them fell
under the 65 ps that the stage keeps for the repair and routing after it, so
the compact outline keeps five.

Wire length
-----------

The routed wire of run 16a by the unit that drives each net, against layout
run 15 (``make wire-by-unit``, in um; the repair buffers are those that the
repairs add, named after their kind):

===============  ==========  ==========  =========
Driver           Run 15      Run 16a     Change
===============  ==========  ==========  =========
repair buffers   88,807      90,359      +1,552
u_fft            76,493      76,031      -462
u_pilot          54,698      53,613      -1,085
u_combiner       53,125      55,466      +2,341
u_interp         41,986      42,502      +516
clock nets       30,169      29,488      -681
all nets         420,235     422,401     +2,166
===============  ==========  ==========  =========

Most of the excess lies on the combiner's nets, which sit in the narrower east
half under bank B. The placement density was then raised on the compact core:

=====  =======  ==============  =============  ============
Run    Density  Signal wire     Setup, SS      Hold, FF
=====  =======  ==============  =============  ============
16b    0.65     391,770 um      +14.1 ps       +4.5 ps
16d    0.70     382,546 um      +8.7 ps        -1.1 ps
16e    0.68     385,124 um      +7.5 ps        -0.3 ps
16f    0.67     390,155 um      +8.7 ps        +4.3 ps
=====  =======  ==============  =============  ============

The figures are the flow's own timer after routing and ``make wire-length``
(signal nets), for release 3.1's layout 390,065 um. Runs 16d and 16e ended
with a hold miss after routing, one endpoint each, which the hold repair on
the global routes did not see. Run 16f meets hold with the margin of run 15,
so the compact outline places at 0.67. A rerun of the flow from the committed
settings gave the same final DEF as run 16f, which is layout run 16.

Sign-off
--------

``make signoff-outline OUTLINE=compact SIGNOFF_ARGS=--record`` in the working
tree built layout run 16 from the RTL and gave:

    figures: ... die_area_um2=41835 core_area_um2=40068 cell_area_um2=13300 wire_length_um=4.1956e+05 power_mw=100.14 period_ns=0.833 setup_slack_ns=0.015072 hold_slack_ns=0.003666 ...
    SIGNOFF PASS demod_compact_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=41835 core_area_um2=40068 cell_area_um2=13300 wire_length_um=4.1956e+05 power_mw=98.127 period_ns=0.943 setup_slack_ns=0.12177 hold_slack_ns=0.003666 ...
    SIGNOFF PASS demod_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the compact layout after them: the floorplan check
(78 items, with the die, the whole groups, one group more over the goal and
the chain lengths), utilization (63.45% at RTL freeze), four-state reset,
scan shift through all 12 chains (19,266 flops with 85 spares), SLVT 13.2%,
stack, pin order against release 1.1's table (328 pins), gate enables,
spares (39 open-row and 7 channel islands), the hold report, the read-back of
every view and the scan chain trace. The equivalence checker proved the final
netlist equal to the RTL.

========================================  ================  ===============  ===============
Target                                    Limit             Run 15, base     Run 16, compact
========================================  ================  ===============  ===============
die                                       at most 42,386    47,095 um2       41,835 um2
setup at SS, 1.2 GHz                      at least +10 ps   +17.4 ps         +15.1 ps
setup at SS, 1.06 GHz                     met               +124.1 ps        +121.8 ps
hold at FF, func and shift                at least +3.0 ps  +3.8, +3.4 ps    +3.7, +3.7 ps
hold, worst corner                        met               +3.2 ps (TT)     +3.7 ps (FF)
power, 1.2 GHz                            at most 100.2 mW  100.10 mW        100.14 mW
power, 1.06 GHz                           at most 108.1 mW  98.09 mW         98.13 mW
static drop, worst rail, 1.2 GHz          at most 3%        1.84%            1.55% (10.8 mV)
SLVT                                      at most 25%       11.6%            13.2%
standard-cell area                        at most 13,350    13,303.3 um2     13,300.3 um2
hold buffers, all and on scan links       2,200 and 400     1,985 and 265    2,025 and 238
routed wire                               at most 419,686   419,686 um       419,556 um
global route overflow                     none              none             none
memory lead at FF, after the tree         at least 60 ps    66.2 to 76.0 ps  66.7 to 80.4 ps
memory lead at FF, routed                 at least 50 ps    68.4 to 81.6 ps  69.5 to 82.4 ps
========================================  ================  ===============  ===============

The worst hold at FF is the same path in both modes, between two words of the
FFT's stage 4 delay line (``u_fft.u_delay4.words[93][26]`` to
``words[94][26]``). The mutant check caught 30 of 30 and 17 of 20 in control
logic, with the survivors 91, 92 and 100 of release 3.1. Power, drop and the
memories' timing rest on typical-only memory views and are estimates.

Clean checkout
--------------

A plain ``make signoff`` on a fresh clone of commit 64e4b0c, which holds the
record, with an empty build folder and 8 threads (``FLOW_THREADS=8``), built
both outlines from the RTL to GDS and signed each off at both grades, in 82
minutes 35 seconds of wall time (16.3 GB of peak memory):

    SIGNOFF PASS demod_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_compact_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed 16 of 16 items in each, so every figure equals the
record's. Every own check passed on both layouts (the floorplan check with 76
items on the base outline and 78 on the compact one, the drop-in check on the
base and the pin order on the compact), the equivalence checker proved both
final netlists equal to the RTL, and the scan chain, spare and pin tables came
out equal to the committed ones. The clone has no locked files beside it, so
the lock check had nothing to compare there. The final DEF and netlist have
md5 93e332bb and b5eb6de7 on the base outline, those of release 3.1, and
a007a424 and d59ada3d on the compact outline, equal to the record run's. The
GDS carries the time of its stream, so its hash is no rebuild figure.

The CI command (``bash .ci/run``) passed on a clean clone of the same commit in
762 s, alone on the machine.

Release bars
------------

``signoff run --release`` with each compact configuration, from the working
tree at commit 5a82e5e (64e4b0c with the README and this record changed,
nothing that a check reads) on layout run 16, each with its own ``--out``:

    SIGNOFF PASS demod_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed 3 of 3 items and the record 16 of 16 in each. By the
locked testbench alone the mutant check caught 30 of 30 and 16 of 20 in
control logic, with the survivors 91, 92, 97 and 100 of release 3.1.

Not run
-------

The sign-off samples DRC on a fifth of the die's windows and traces LVS
without extracting devices, as on the base outline. The base outline was not
run through ``signoff run --release`` again, since its layout is release
3.1's.
