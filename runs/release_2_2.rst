Release 2.2
===========

Release 2.2 is release 2.1 with the register port's read data cleared while
``reg_ack`` is low, made in metal alone on layout run 13 by rewiring three
spares of island ``r09`` (the fix ``read_clear``). ``make signoff`` builds
release 2.1, then the fix on it, and signs off both. The figures below come from
``make signoff SIGNOFF_ARGS=--record`` in the working tree, whose release part
rebuilt layout run 13 byte for byte and gave SIGNOFF PASS (28 passed), and from
``make signoff-fix SIGNOFF_ARGS=--record`` after the bench was mended (below),
which gave:

    PASS  frozen       13 of 13 items passed, 378 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=95.997 period_ns=0.943 setup_slack_ns=0.014262 hold_slack_ns=0.001539 ...
    SIGNOFF PASS demod_read_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check on the fix's layout, design description and patched sources
passed after it, and the equivalence checker proved the fix's final netlist
equal to the patched RTL.

Sign-off from a clean checkout
------------------------------

A plain ``make signoff`` on a clean checkout of commit 6a8000c, the commit that
holds the record (a fresh clone with an empty build folder, 8 threads, alone on
the machine), rebuilt layout run 13 byte for byte, signed it off, made the fix
on it and signed that off, in 53 minutes on 2026-12-21. The fix's final DEF was
identical to the working tree's. It gave:

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed, 327 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod_read_clear: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    spares: PASS ... spares in use by the map: 3
    mask layers: PASS M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0 changed, all within M1 M2 M3 M4 V1 V2 V3
    drc windows: 2 of the 99 checked windows touch the box 87.385 40.914 99.677 57.605 um

Every own check passed on both layouts, the hold report and the read-back of
release 2.1's views passed, the fix's views were written, and the equivalence
checker proved release 2.1's final netlist equal to its RTL and the fix's equal
to the patched RTL. The lock check had no locked files beside the clone, which
stood outside the project's workspace.

``signoff run signoff/demod_read_clear.toml --release`` on the fix's layout of
that run (4 jobs, 45 minutes) then gave SIGNOFF PASS (29 passed, the record
within its bounds). A release run counts the locked testbench alone, so its
mutant check left survivor 97 (the read gate's reset term stuck at 1) with 91,
92 and 100, 16 of 20 in control logic against the bar of 14.

The change and its map
----------------------

In the 2.1 netlist the read bank's D inputs are 32 AND2 cells on the
synchronized register reset (net ``_1493_``), and its gate enable is an AO32
whose output (``u_regport._084_``) is the access's completion or the reset.
The patched RTL loads 0 when ``reg_ack`` is high and the pinned request is low,
and takes the access data only with the completion. ``make eco-difference``
found 32 registers changed (``reg_rdata``) and one clock gate enable changed,
and nothing else.

==========================  =====================================  ==================================
Spare                       Inputs                                 Output
==========================  =====================================  ==================================
``spare_r09_and2_1``        ``_1493_``, ``u_regport._084_``        ``read_clear_data``, to the 32 AND2
``spare_r09_nor2_0``        ``u_regport._069_`` (``reg_ack`` QN),  ``read_clear_term``
                            ``u_regport._080_`` (request pin)
``spare_r09_or2_0``         ``u_regport._084_``,                   ``read_clear_enable``, to the read
                            ``read_clear_term``                    gate's ENA
==========================  =====================================  ==================================

The first map used an AO22 on ``reg_ack`` (``net439``) and the inverted request
pin (``u_regport._071_``). Both nets run on M5, so routing them again would have
changed M5 and V4. The NOR2 takes the same term from the complement of each,
on nets that stay at M3 and M4. No spare of these kinds lies nearer to the
pins it serves, and island ``r09`` is 6 to 12 um from them. eco/read_clear/map.tsv
lists the 9 spare pins and 33 design pins moved, 3 nets created and 5 changed,
with 124.4 um of wire estimated. The scratch route laid 125 um (5 on M2, 58 on
M3, 60 on M4) and 267 vias.

The ECO stage
-------------

The map step lifted dont_touch on the 3 mapped spares and on ``spare_r09_low``
and set it again after the edit. The scratch session held 85,429 nets as special
wiring (1,433,986 shapes) and routed the 8 changed nets at M2 to M4 in 5 s. It
ended with no violation on the changed nets. Its count shows 137 markers between
held wires within 5 um of the change, where the clock nets' wires grow by their
non-default spacing, and none of them touches a changed net. The router's DRC
check of the spliced database found 0 violations in the box of the changed
nets (86.4 to 100.7 um by 39.9 to 58.6 um), no changed wire lies inside a
clock net's non-default spacing, and no wire is open.

The sign-off's [frozen] check found ports, pins, pin order, outline, placement,
base layers and clock tree unchanged, with no change on V4 to M7. It counted 8
nets rerouted (the map's 8, against the goal of 12 set before the run) and no
cell added, removed, moved or resized. The mask comparison
(``make check-mask-layers``) found no cell or instance changed and these layers
changed, all within 87.4 to 99.7 um by 40.9 to 57.6 um:

=====  ===========  =======  =========
Layer  GDS          Added    Removed
=====  ===========  =======  =========
M1     19/0         38       35
V1     21/0         38       35
M2     20/0         170      188
V2     25/0         65       68
M3     30/0         253      131
V3     35/0         88       5
M4     40/0         143      8
=====  ===========  =======  =========

Sign-off's DRC ran on 99 of the die's 494 windows. Of the four windows that the
changed wires touch, it checked the two at x 86 to 97 um (windows 55 and 57,
``make fix-drc-windows``), which hold the read bank and the read gate. The two
east of x 97 um, which hold island ``r09``, were left out of that draw, so the
sign-off's DRC was run again on the fix's layout of the working tree (its DEF
identical to the clean run's, and its GDS equal layer by layer, the stream's
dates aside) with other draws of windows
(``signoff run signoff/demod_read_clear.toml --only drc --seed N``, which
``make fix-drc-draws`` runs). Seeds 1 and 2 drew the south-east window alone,
and seed 3 drew both (x 95.8 to 106.6 um, y 39.0 to 50.0 and 48.9 to 60.0 um):

    PASS  drc          3 of 3 items passed, 830 s
    drc windows: window18 covers 95.80 38.95 106.61 50.04 um
    drc windows: window31 covers 95.80 48.86 106.61 59.95 um

Every window that the fix's wires touch has therefore passed the sign-off's DRC
in one draw or another, besides the router's check of the whole box.

Timing
------

==========================  ===============  ===============
Worst slack                 Release 2.1      Release 2.2
==========================  ===============  ===============
setup, func, SS             +14.3 ps         +14.3 ps
setup, func, TT             +249.1 ps        +250.3 ps
setup, func, FF             +293.1 ps        +294.2 ps
setup, shift, SS            +2,988 ps        +2,984 ps
hold, func and shift, SS    +10.3 ps         +6.5 ps
hold, func and shift, TT    +7.0 ps          +8.2 ps
hold, func and shift, FF    +1.5 ps          +1.5 ps
==========================  ===============  ===============

The worst paths are those of release 2.1, and none passes through a changed
net. The worst hold path at SS is still ``scan_in[3]`` into the FFT's stage 2,
whose budget counts from the mean clock arrival. That mean moved by 0.02 ps
with the new coupling, and sign-off then launched the input from the clock of
another register near the mean (0.3992 ns against 0.4029 ns), which most
likely accounts for the 3.7 ps.

The worst paths through the changed nets (``make fix-paths``), with the
functional constraints, are all on ``clk_reg``:

=========================  ===========  ===========  =================================================
Net                        Setup, SS    Hold, FF     Worst hold path
=========================  ===========  ===========  =================================================
``read_clear_data``        +9,195.8 ps  +99.6 ps     ``u_reg_reset.stages[1]`` to ``reg_rdata[27]``
``read_clear_term``        +9,228.7 ps  +104.0 ps    ``reg_ack`` to the read gate's ENA
``read_clear_enable``      +9,221.6 ps  +104.0 ps    ``reg_ack`` to the read gate's ENA
``_1493_``                 +9,195.8 ps  +37.4 ps     ``u_reg_reset.stages[1]`` to ``port_run``
``u_regport._069_``        +4,425.9 ps  +34.3 ps     ``reg_ack`` to ``request`` (scan input)
``u_regport._080_``        +9,222.2 ps  +103.1 ps    request pin to ``reg_ack``
``u_regport._084_``        +9,195.8 ps  +117.0 ps    acknowledge synchronizer to ``reg_rdata[27]``
=========================  ===========  ===========  =================================================

``spare_r09_low`` is a tie net and is not timed. No hold or slew miss needed a
spare hold cell or buffer. ``clk_reg`` reaches the read gate at 76.6 to 89.4 ps
(SS), 54.0 to 62.7 ps (TT) and 40.6 to 47.3 ps (FF), and the 32 flops of the
read bank at 136.8 to 168.0, 95.3 to 116.3 and 71.5 to 87.4 ps, the same as in
release 2.1 to 0.1 ps (``make fix-clock-report``). The sign-off's crossing check
on the fix's netlist passed with the same entries, so the read bank is still a
qualified crossing.

Power, drop and the rest
------------------------

Power on the ``workload`` run is 95.997 mW against 95.996 mW, and the static
drop 10.9 mV (1.56%) as in release 2.1, both estimates on typical-only memory
views. Coverage is 98.5% of lines and 96.9% of branches. The mutant check
caught 30 of 30 and 17 of 20 in control logic with the patched register port
testbench, and 16 of 20 by the locked testbench alone, with survivors 91, 92 and
100 as in release 2.1. The locked testbench passes on the fix. The patched
register port testbench fails on the RTL of release 2.1 with 148 cycles in
which ``reg_rdata`` is not 0 while ``reg_ack`` is low (``make fix-regport-faults``).
Drop-in against release 1.1, scan shift through the 12 chains, the four-state
reset run, gate enables on the patched sources, SLVT share and metal stack all
passed on the fix. The spare table of the fix shows 3 of 1,116 spares used, all
in island ``r09``.

What failed on the way
----------------------

A first scratch route held the clock nets only at the LEF's spacing, and the
new wires came within the non-default spacing of ``u_regport._076_`` (the access
gate's clock) at one place, which the router's DRC check does not count. Growing
every held clock wire by its rule over the whole die left 1,057 markers between
held wires, three of them metal past the die's edge, so the growth is now kept
to 5 um around the change, and the splice checks the rule's spacing itself.

In the first recorded run the fix's sign-off failed on coverage alone: the
coverage build of the patched register port testbench did not compile, because
its two fork blocks were split across generated functions. The bench now drives
those two resets from background processes, with the same stimulus. The same
run's gate-enable check could not find the patched sources, since it named
them from the design description's folder, and now names them from the
project root. Both were run again, with the record, as given above.

Not checked
-----------

The release run's own draw of DRC windows left out the two windows east of
x 97 um that the change touches. They passed in the draw of seed 3, which is a
separate run and not part of ``make signoff``. The held clock
wires grow by their rule only within 5 um of the change, and a new wire further
off would be checked against the rule by the splice alone. Power and drop rest on typical-only
memory views, DRC on a fifth of the windows, and LVS on traced metal without
devices, as for release 2.1.
