Spare cells
===========

Release 2.1 is the function of release 2.0, RTL unchanged, laid out again with
spare-cell islands for fixes in metal alone (block specification, Spare cells).
flow/spares.tcl creates them in the hook after global placement, from the mix
in flow/spare_mix.tsv and a grid of at most 28 um (``SPARE_PITCH`` in
flow/config.mk). Layout run 13 is the result. Its figures come from ``make
check-spares`` and the hold report of that layout, and from its sign-off run.

Count and area
--------------

==========================  ==========  ==============  ==========
Islands                     Count       Cells           Area
==========================  ==========  ==============  ==========
open rows                   39          27 each         2.97 um2 each
memory channels             7           9 each          0.90 um2 each
total                       46          1,116           122.3 um2
==========================  ==========  ==============  ==========

The total is 0.92% of the standard-cell area of release 2.0's sign-off
(13,288.9 um2), against the 1% aimed at. The 85 spare flops are 29% of the
spare area.

Mix and its reasons
-------------------

The mix is that of a hand-made fix to the block's control logic. In the
synthesized control units (register port and file, framer, frame tracker,
error report and the delay-line controllers, 2,317 combinational cells), as
``python3 flow/spare_evidence.py build/flow/synth/cells.txt`` counts them:

    INV          1000   43.2%
    AO32          589   25.4%
    AND2          118    5.1%
    AO221          76    3.3%
    AO21           59    2.5%
    AND3           57    2.5%
    NOR2           55    2.4%

The functional ECO of release 1.1 copied 1,035 gates into the routed layout,
by its difference report: INV 287, AO32 136, OA331 74, OR2 72, AND2 67, OA22
62, OA332 46, AO21 35, OAI21 34, OAI22 34, AND3 25, XNOR2 21, and fewer of the
rest. A fix made by hand decomposes the complex cells that synthesis picks
into two-input gates and two-level AND-OR cells, so the islands hold four
inverters, two buffers, two each of NAND2, NOR2 and AND2, one each of OR2,
AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2, and two AO22, which with an
inverter on the select stand in for the 2-to-1 multiplexer that the library
lacks. Two scan flops, two hold cells (HB1xp67) for the hold repair of a later
fix and one tie cell of each kind complete an open-row island. A channel
island holds one flop, two inverters, a NAND2, a NOR2, an AO22, a hold cell and
the ties. Every spare is RVT, the flavour of 72% of the synthesized cells and
of every flop, and none is of a drive that the flow bars. There is no spare
clock gate.

Coverage
--------

``make check-spares`` measures, for every standard cell that is not a spare,
tap, filler or decap, the distance from its centre to the nearest open-row
island's bounding box. The channels are the gaps of at most 20 um that a
memory's pin edge faces.

===========================  ==========  ===============  ==============
Cells                        Maximum     99th percentile  Beyond 20 um
===========================  ==========  ===============  ==============
open rows                    16.98 um    15.26 um         0
memory channels              41.55 um    32.29 um         2,574
===========================  ==========  ===============  ==============

The channel figure is the distance to the nearest island of either kind. Each
channel holds one island in the middle third of its depth, so the cells at the
ends of an 84 um north channel lie about 42 um from it. That is what the plan
of one island a channel gives. It is reported, not judged.

What failed on the way
----------------------

=====  ============  ========================================================
Run    Stage         Result
=====  ============  ========================================================
13a    placement     a 25 um grid set inside the core left 22.5 um to the west
                     and east edges: 364 open-row cells beyond 20 um, up to
                     23.7 um (the input capture flops at the west edge, the
                     output queue at the east edge)
13b    global route  the grid now spans the core at most 28 um apart: every
                     open-row cell within 17 um. Each spare flop joined the
                     chain of its nearest flop, and the core chains came to
                     1,805 to 1,814 flops, so the floorplan check failed on
                     the balance of one flop
13c    global route  chains given equal shares, spares handed out nearest
                     first: the last spares went to far chains (one link of
                     409 um from the east-edge channel to the west), and one
                     gcell edge overflowed by one track at the mouth of that
                     channel, on M3
13     GDS           spares handed to the chains in stripe order from west to
                     east: chains within one flop, 388 um of added links, no
                     overflow
=====  ============  ========================================================

Global route
------------

The spares add 92 tie nets, 85 clock sinks and 85 scan links. Run 12 ended
its global route with no overflow at 14.79% of the routing resources, and run
13 did the same at 14.85%. The one overflow on the way (run 13c) came from a
scan link that crossed the die, not from the islands' sites.
