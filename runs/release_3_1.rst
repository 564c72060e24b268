Release 3.1
===========

Release 3.1 is the RTL of release 3.0 laid out again (layout run 15) with the
scan chains stitched by clock leaf after the tree and before hold repair
(hold_recovery), signed off on one layout at 1.2 GHz (signoff/demod_1200.toml)
and at 1.06 GHz (signoff/demod.toml).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the working tree (an empty build
folder, 8 threads) built layout run 15 from the RTL and gave:

    figures: ... cell_area_um2=13303 wire_length_um=4.1969e+05 power_mw=100.1 period_ns=0.833 setup_slack_ns=0.017425 hold_slack_ns=0.003171 ...
    SIGNOFF PASS demod_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=13303 wire_length_um=4.1969e+05 power_mw=98.094 period_ns=0.943 setup_slack_ns=0.12412 hold_slack_ns=0.003171 ...
    SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed after them (floorplan with the chain lengths, 75 items
on the placed DEF; utilization; four-state reset; scan shift through all 12
chains, 19,266 flops with 85 spares; SLVT 11.6%; stack; drop-in against 1.1;
gate enables; spares; hold report; read-back of every view; the scan chain
trace) and the equivalence checker proved the final netlist equal to the RTL.
The record is committed in aad3adc.

Clean checkout
--------------

A plain ``make signoff`` on a fresh clone of aad3adc, with an empty build
folder and 8 threads (``FLOW_THREADS=8``), built layout run 15 from the RTL in
38 minutes 31 seconds of wall time (17.3 GB of peak memory) and gave:

    SIGNOFF PASS demod_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same figures as the record (the record check, 16 of 16 items, in
each), every own check passing, the scan chain and spare tables written again
equal to the committed ones, and the equivalence checker's verdict
EQUIVALENT for the final netlist against the RTL. The clone has no locked
files beside it, so the lock check had nothing to compare there. The final
DEF has md5 93e332bb and the netlist b5eb6de7, and these two are the figures
that a rebuild is held to. The GDS library header carries the time of the
stream, so a clean rebuild of aad3adc gave GDS md5 b3fc911e (b1de4f06 in this
run) with equal DEF and netlist. No GDS hash is a rebuild figure unless it
leaves that time out. A first clean run of the same commit was stopped after
its 1.2 GHz sign-off had passed with the same figures, because an analysis
command given that run's results folder started a synthesis into it. Its
final DEF had the same md5. The run above started again from an empty build
folder.

Release bars
------------

``signoff run --release`` with each configuration, from the working tree at
commit 30abe3d (aad3adc with documents and the link study's report changed,
nothing that a check reads) on the clean run's layout, each with its own
``--out``:

    SIGNOFF PASS demod_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (3 of 3) and the record stood within its bounds (16 of
16) in each. The release bars count the locked testbench alone, without the
register port testbench, so the mutant check caught 30 of 30 mutants over all
modules and 16 of 20 in control logic, against bars of 26 and 14; survivors
91, 92 and 100 as in the record run, and 97, the read gate's reset term stuck
at 1, which the register port testbench catches.

Timing
------

==========================  ===============  ===============  ===============
Worst slack                 3.0, 1.2 GHz     3.1, 1.06 GHz    3.1, 1.2 GHz
==========================  ===============  ===============  ===============
setup, func, SS             +18.3 ps         +124.1 ps        +17.4 ps
setup, func, TT             +182.7 ps        +257.4 ps        +205.7 ps
setup, func, FF             +233.9 ps        +301.1 ps        +249.4 ps
setup, shift, SS            +3,260 ps        +3,254 ps        +3,254 ps
hold, func, SS              +5.2 ps          +6.8 ps          +6.8 ps
hold, func, TT              +8.8 ps          +9.6 ps          +9.6 ps
hold, func, FF              +3.3 ps          +3.8 ps          +3.8 ps
hold, shift, SS             +5.2 ps          +6.8 ps          +6.8 ps
hold, shift, TT             +8.8 ps          +3.2 ps          +3.2 ps
hold, shift, FF             +3.3 ps          +3.4 ps          +3.4 ps
==========================  ===============  ===============  ===============

The worst hold is at TT in shift mode, ``scan_en`` to the SE pin of the spare
flop ``spare_c5_flop_0`` (+3.2 ps); at FF it is +3.8 ps (func) and +3.4 ps
(shift), against the target of +3.0 ps. The memory clock branch leads each
memory's earliest driver at FF by 66.2 to 76.0 ps as the tree stage left it and
by 68.4 to 81.6 ps routed (build/flow/reports/memory_clock_routed.rpt).

Hold buffers by class
---------------------

``make hold-report`` on both layouts, with the rule of design review H1.

=====================  ===========  ===========
Class                  Run 14       Run 15
=====================  ===========  ===========
FFT delay registers    432          357
symbol buffer          448          448
other                  715          744
ports                  169          171
functional, together   1,764        1,720
scan                   3,083        265
of which spare links   45           11
total                  4,847        1,985
=====================  ===========  ===========

By master: HB1xp67 947, HB2xp67 811, HB3xp67 110, HB4xp67 117. By scan link
class (hold report): same leaf 0, other leaf 254, spare 11, port 0. The link
study (``make scan-links LINKS_NAME=run15``) counts 18,357 links within one
leaf, 761 between leaves (760 predicted), 136 at spare flops and 24 at ports,
292 links buffered (892 predicted) and 267 hold buffers on links (330
predicted). The link study counts every hold buffer between QN and SI; the
hold report counts a buffer with a functional end behind it as functional. The
study now names the hold buffers on links whose output also drives a load off
the link: run on the final database of the first clean-checkout run (Clean
checkout, above), whose DEF equals the release's, it finds
two, ``hold11337`` on chain 0 (it also drives the D pin of
``u_fft.u_delay4.words[54][0]``) and ``hold10690`` on chain 6 (it also drives
``u_combiner._3397_/A``). Both count as functional in the hold report, which
accounts for the difference: 267 on links less 2 is the 265 of the scan class.

Power, drop, area and wire
--------------------------

==========================  ===============  ===============  ===============
Figure                      3.0, 1.2 GHz     3.1, 1.06 GHz    3.1, 1.2 GHz
==========================  ===============  ===============  ===============
power on ``workload``       100.17 mW        98.09 mW         100.10 mW
memories                    60.94 mW         60.93 mW         60.94 mW
clock tree                  7.86 mW          7.26 mW          7.85 mW
sequential                  23.22 mW         22.16 mW         23.31 mW
combinational               8.14 mW          7.74 mW          7.99 mW
leakage                     1.725 mW         1.718 mW         1.719 mW
static drop, worst rail     12.96 mV, 1.85%  12.22 mV, 1.75%  12.86 mV, 1.84%
cells (SLVT check count)    80,161           77,536           77,536
standard-cell area          13,457.3 um2     13,303.3 um2     13,303.3 um2
wire length (sign-off)      413,091 um       419,686 um       419,686 um
==========================  ===============  ===============  ===============

``make wire-length`` on run 15 against run 14: signal nets 390,065 um against
383,451 (+1.7%), nets on SI pins 106,760 against 105,064 (+1.6%), nets on scan
links 110,317 against 130,732 (-15.6%). The power goal of 100.2 mW was set in
signoff/demod_1200.toml before the run; 100.10 mW meets it.

What failed on the way
----------------------

Runs 15a, 15b, 15d, 15e and 15h to 15j, in hold_recovery (Layout runs).

What was not checked
--------------------

* The 39 pairs of HB1xp67 on ``in_data`` ends are not merged (hold_recovery,
  Series of hold buffers).
* DRC ran on 99 of 494 windows, LVS traced metal to pins without extracting
  devices, and power and drop rest on typical-only memory views, as in every
  release.
