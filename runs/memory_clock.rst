Memory clock branch
===================

The twelve memories need 50 ps of hold at every corner, since their views are
typical only, while the flops that drive them are quickest at the fast corner.
The plan meets that hold by clocking each memory ahead of its drivers, from a
branch of its own, with an advance of at least 50 ps at FF measured from the
earliest driver (design review item DR7). The branch was built on the run 3
netlist in three trials (runs 3c to 3e) before the first full run on the
current RTL (run 4).

Each trial takes the memories' clock pins off ``clk_core`` before the tree is
built (``flow/cts.tcl``), builds the register tree with the stock settings, and
then hangs the pins on the branch (``flow/cts_done.tcl``). The drivers of a
memory are the flops whose outputs reach its inputs through logic alone, found
by a walk back from its pins.

Cause
-----

The register tree of ``clk_core`` reached its flops at 305 to 360 ps at SS and
167 to 204 ps at FF. The first branch (run 3c) ran from the root net at the die
centre through a buffer there, a buffer at each row of memories and a BUFx4 at
each clock pin, and arrived almost as late as the flops:

========================  ============  ============  ============
Point on the branch       SS late (ps)  FF late (ps)  Note
========================  ============  ============  ============
root net at the centre    36            27            from the north pin
row buffer output         187           not taken     BUFx8 into 90 um and 5 to 7 loads
leaf output               289           not taken     BUFx4 into the 25 fF clock pin
========================  ============  ============  ============

The second branch (run 3d) drove the leaves directly from one BUFx24 per row
beside the tree root, with BUFx6f leaves. Its buffers were quick, but the wire
from the centre to the leaves (150 to 200 um) cost 50 ps at both corners. A
wire does not speed up at FF as a cell does, so the branch kept 0.68 of its SS
delay at FF against 0.57 for the register tree, and the advance at FF stayed
between 34 and 54 ps.

Fix
---

Each row's trunk buffer now stands halfway between the nearer end of the root
net and the middle of its row: the north row taps the root net near the north
pin, the FFT row near the tree root. Buffers are then added ahead of each leaf
while the memory's advance at FF stays above 60 ps (50 ps and 10 ps for
routing), and the last one that overshoots is taken out. The branch is marked
dont_touch so that repair leaves it alone.

=========================  =============  =============  =============  ==============
Figure                     Run 3c         Run 3d         Run 3e         Run 6, routed
=========================  =============  =============  =============  ==============
advance at FF, earliest    5.0 to 16.3    34.1 to 54.4   59.1 to 71.9   57.1 to 68.0
advance at SS, from mean   48 to 60       153 to 169     142 to 188     133 to 172
delay buffers              0              0              0 to 5         0 to 4
=========================  =============  =============  =============  ==============

Run 6 after extraction, four of the twelve memories
(``build/flow/reports/memory_clock_routed.rpt``, times in ps):

.. code-block:: text

   memory                             corner drivers memory_ps earliest     mean   latest  advance from_mean
   u_fft.u_delay1.u_ram_a0.u_macro    slow        42    181.5    303.8    331.1    359.4    122.3    161.2
   u_fft.u_delay1.u_ram_a0.u_macro    fast        42    112.6    170.9    186.3    202.6     58.3     80.9
   u_fft.u_delay3.u_ram.u_macro       fast        73    105.1    173.1    191.4    207.8     68.0     92.9
   u_interp.u_grid_a.u_macro          fast       138    110.3    167.4    187.0    203.6     57.1     83.1
   u_symbuf.u_bank_b.u_macro          fast       266    105.6    167.9    185.9    206.4     62.3     86.3
   PASS advance of 50.0 ps or more at fast on every memory

The advance at SS is larger than the plan's 90 ps, for the reason above. It is
taken from the memories' input paths, which still met setup in run 6 (clk_core
worst slack +15.3 ps after routing). ``build/flow/reports/memory_clock.rpt``
(after the tree) and ``memory_clock_routed.rpt`` (extracted) hold the figures by
memory; the stage stops when any memory falls under 50 ps at FF.

The hold buffers that placement had put on memory inputs (24 on the run 3
netlist, 4 on the 14-bit one) are removed before the tree is built. Hold repair
after the tree still added about 2,300 buffers in run 3e (0.6% of the cell
area), on scan chains, input ports and flop-to-flop paths in the FFT and the
symbol buffer. They were not analysed further.

Open
----

The memories' timing views are typical only, so every memory figure here is an
estimate. Hold at the memory inputs is judged by the sign-off run at FF.
