Global route overflow
=====================

The first full run on the 14-bit RTL (run 4) reached the GDS with no router
violations, but its global route ended with an overflow of 3 tracks, where the
flow requires none before detailed routing. The flow now stops at global route
on any overflow (``flow/congestion.tcl`` on the route's congestion table).

Cause
-----

Every overflowing gcell lay at the east memory of the north row, the second
symbol buffer bank (``u_symbuf.u_bank_b``), either along its pin edge or at the
mouth of its channel. The congestion report of run 4 reads:

.. code-block:: text

   M4       850006   205857   24.22%   1 / 0 / 2
   M6       368796    54556   14.79%   1 / 0 / 1
   capacity:8 usage:9   (229.71, 99.18) - (230.28, 99.75)
   capacity:7 usage:8   (235.98, 110.58) - (236.55, 111.15)

The 256 x 256 memories have 525 pins on one 84 um edge, one every 0.144 um on
M4, so most horizontal routes that pass the edge go up to M6. M6 and M7 carry
the mesh, whose straps are already taken out of their capacity, and the flow
kept 10% of what remained in reserve, although M6 was 15% used and M7 2%. The
platform's 25% had been lowered to 10% on the run 3 netlist, where it took the
overflow from 4 tracks to 2.

Run 5 widened the channel between that memory and the core's east edge from 12
to 16 um, since the east pins below it also route through its mouth. The
overflow moved along the pin edge and rose to 6 tracks, 5 of them on M6, which
showed the reserve on M6 to be the limit rather than the channel.

Fix
---

Run 6 keeps no reserve on M6 and M7 (``flow/global_route.tcl``, read before the
global route). M2 to M5 keep 25%. Run 6b went back to the 12 um channel with the
new reserve, and one track of M4 still overflowed at the channel's mouth
((229.7, 98.0) um, capacity 15, usage 16), so the channel stays at 16 um.

=============================  ==========  ==========  ==========  ==========
Figure                         Run 4       Run 5       Run 6       Run 6b
=============================  ==========  ==========  ==========  ==========
east channel (um)              12          16          16          12
M6 and M7 reserve              10%         10%         0%          0%
overflow, first route          3           6           0           1
router violations              0           not run     0           not run
clk_core worst slack, routed   +15.4 ps    not run     +15.3 ps    not run
=============================  ==========  ==========  ==========  ==========

Open
----

The margin is small. The tightest gcells of run 6 lie at the pin edge of grid
bank A, at (108.3, 111.7) um, where the router's estimate is 116% of what
detailed routing can fill, and 2.3% of the die is above 100%. The router closed
them with no violation.
