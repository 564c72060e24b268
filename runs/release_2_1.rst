Release 2.1
===========

Release 2.1 is the RTL of release 2.0 laid out again with the spare islands of
runs/spares.rst (layout run 13). The floorplan, pins, power grid, memory
branch, gating, scan architecture and routing settings are those of release
2.0, and the flow differs only in the hook after global placement, which
creates the islands, and in the hook after detailed placement, which holds
them. ``make signoff SIGNOFF_ARGS=--record`` in the working tree on layout run
13 gave SIGNOFF PASS (28 checks passed, the record written to
runs/signoff.csv), and every own check after it passed. The figures below come
from that run, against the clean-checkout run of release 2.0 (commit 15357fd,
layout run 12).

Sign-off from a clean checkout
------------------------------

A plain ``make signoff`` on a clean checkout of commit 451b4f4, the commit
that holds the record (a fresh clone with an empty build folder, 8 threads),
rebuilt layout run 13 in 35 minutes on 2026-12-21. Its DEF and netlist were
identical, byte for byte, to those of the working tree. It gave:

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=2045 synth_cells=70113 die_area_um2=47095 core_area_um2=45220 cell_area_um2=13382 wire_length_um=4.0899e+05 power_mw=95.996 period_ns=0.943 setup_slack_ns=0.014252 hold_slack_ns=0.001539 timed_endpoints=99635 exceptions=17 excepted_endpoints=4788 max_delays_ns=15.012
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    spares: PASS 39 open-row and 7 channel islands, 1116 cells, 122.3 um2 (0.92%), 85 flops on 12 chains, open rows within 20 um

The lock check had no locked files beside the clone, which stood outside the
project's workspace, and ``signoff lock`` gives LOCK PASS in the working tree.
Every own check after the sign-off passed, and so did the hold report, the
read-back of every view and the final equivalence. ``make check-faults`` on
layout run 13 saw all 18 of its bad inputs fail, the six of the spare check
among them.

``signoff run signoff/demod.toml --release`` on the same layout (4 jobs)
then gave SIGNOFF PASS (28 passed, the record within its bounds). A release
run counts the locked testbench alone, so its mutant check left survivor 97
with 91, 92 and 100, 16 of 20 in control logic against the bar of 14.

A clean-checkout run of the later commit afbfa4f stopped in the sign-off
command, whose process the kernel killed for lack of memory while the release
run above ran beside it. It gave no verdict and is not counted. Sign-off runs
are kept one at a time since.

Release 2.1 is named by commit c3364ca, which adds the documents, runs the unit
testbenches in the simulator and the spare check in CI, and drops an unused
variable from the spare script. A plain ``make signoff`` on a clean checkout
of c3364ca, alone on the machine, rebuilt layout run 13 byte for byte in 28
minutes and gave the same figures:

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    spares: PASS 39 open-row and 7 channel islands, 1116 cells, 122.3 um2 (0.92%), 85 flops on 12 chains, open rows within 20 um

Every own check, the hold report and the read-back passed after it, and the
equivalence checker proved the final netlist equal to the RTL.

Timing
------

==========================  ===============  ===============
Worst slack                 Release 2.0      Release 2.1
==========================  ===============  ===============
setup, func, SS             +13.3 ps         +14.3 ps
setup, func, TT             +234.9 ps        +249.1 ps
setup, func, FF             +285.3 ps        +293.1 ps
setup, shift, SS            +3,000 ps        +2,988 ps
hold, func and shift, SS    +10.1 ps         +10.3 ps
hold, func and shift, TT    +6.7 ps          +7.0 ps
hold, func and shift, FF    +2.4 ps          +1.5 ps
==========================  ===============  ===============

The worst setup path at SS runs from the FFT's stage 3 control flop
(``u_fft.u_stage3.out_control[0]``) into the first stage of the stage 3 twiddle
rotator (``u_fft.u_twiddle3.u_rotator.stage1_c[14]``), the same FFT path as in
release 2.0. No spare lies on it.

The worst hold path at FF is a scan link from the quotient's gated bank
(``u_combiner.u_quotient.high_by_low[1][3]``) to the symbol buffer's gated bank
(``u_symbuf.held_b[168]``), QN straight to SI with no hold cell:

    0.2219 ^ u_combiner.u_quotient.high_by_low[1][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.2645 v u_symbuf.held_b[168]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.2689 ^ u_symbuf.held_b[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0015   slack (MET)

The capture clock comes 47 ps after the launch clock, each behind its own bank
gate, and the link is 0.2 ps of wire. The hold repair met it with margin on the
flow's estimate and the extraction of sign-off reads 1.5 ps. It is a link of
the kind that T3 of the design review judged inherent to gated and free
leaves, and neither end is a spare, so it was left as it is.

The memory clock branch leads every memory's earliest driver at FF by 66.3 to
75.7 ps after the tree and by 69.0 to 78.3 ps after routing (release 2.0: 64.5
to 81.0 and 65.6 to 81.7 ps).

Hold buffers by class
---------------------

``make hold-report`` on both layouts. A buffer on a spare flop's scan link is
counted in the scan class and again beneath it.

======================  ===========  ===========
Class                   Release 2.0  Release 2.1
======================  ===========  ===========
FFT delay registers     314          356
symbol buffer           448          448
other                   407          531
ports                   135          134
scan                    2,233        1,944
of which spare links    --           29
total                   3,537        3,413
======================  ===========  ===========

The tree and the hold repair were built anew around 85 more sinks, and the
classes moved both ways. In the scan class the links between clock sources
fell from 2,018 to 1,638 ends at FF, and those on one source rose from 198 to
288, so fewer links cross leaves with skew. The other class grew by the memory
outputs captured at SS, 446 ends against 349, each with less to pad (median
slack before the buffers -21.2 ps against -34.8 ps). The scan links keep the
stitch by location that release 1.0's hold record judged, as T2 and T3 of the
design review require. The cause of each shift was not traced path by path.

Power, drop and size
--------------------

==========================  ===============  ===============
Figure                      Release 2.0      Release 2.1
==========================  ===============  ===============
power on ``workload``       96.43 mW         96.00 mW
clock tree                  7.24 mW          6.70 mW
sequential                  21.02 mW         21.13 mW
leakage                     1.626 mW         1.627 mW
static drop, worst rail     11.14 mV, 1.59%  10.91 mV, 1.56%
placed cells                77,424           78,353
cell area                   13,288.9 um2     13,382.2 um2
final utilization           60.0%            60.2%
wire length                 404,240 um       408,988 um
router violations           0                0
==========================  ===============  ===============

The spares add 1,116 cells and 122.3 um2. The final utilization above is the
sign-off's. The utilization check, run on the final DEF of run 13, prints
59.79% with the spares and 59.52% without them. The figure it judges, the
starting utilization at RTL freeze (56.22%), is that of the freeze synthesis
and holds no spare, and ``make signoff`` runs it on the floorplan DEF, which
has none. The power goal of release 2.0 (at most 108.1 mW) is kept.
Power and drop are estimates on the memories' typical-only views, as in every
release.

What failed on the way
----------------------

Runs 13a to 13c (runs/spares.rst): a grid that left the core's edges
uncovered, chains out of balance, and a scan link across the die that
overflowed one gcell edge at the mouth of the east channel. None of them was
signed off.

What was not checked
--------------------

* DRC runs on the windows that the sign-off samples, with the memories as
  black boxes, and LVS compares pins and nets without extracting devices, as
  in every release.
* The spare check does not see dont_touch, which the DEF does not carry. The
  flow sets it on the combinational spares, the tie cells and the tie nets.
* No metal-only fix was tried on the spares, so the islands' reach is known
  by distance, not by a routed change.
* The cells at the ends of the north channels lie up to 42 um from an island,
  which is reported and not judged.
