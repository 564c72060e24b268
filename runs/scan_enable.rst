Scan enable timing
==================

Up to layout run 6, both sign-off modes held ``scan_en`` by case analysis, at 0
in ``func`` and at 1 in ``shift``. Its own transition to the 19,104 scan flops
and 15 clock gates was therefore never timed at sign-off, and with the gates'
test enable held at 1 the timer passed no clock edge through them either. The
flow, which times both modes at once on the mission clocks, bounded the paths
from ``scan_en`` by a maximum delay of 10 ns that sign-off did not read.

Fix
---

``shift`` mode now holds only ``scan_mode`` at 1 and leaves ``scan_en`` free, so
one mode times shift (``scan_en`` at 1), capture at 100 MHz (``scan_en`` at 0)
and the enable's own transitions against the 10 ns clocks. ``scan_en`` keeps the
scan ports' budget of half the period outside the block, so 5 ns is left inside.
Into the sample and register domains its paths fall under the crossing bounds of
one core period, which are 10 ns in this mode too. The flow cannot time the shift
clocks beside the mission clocks, so it gives ``scan_en`` the same numbers as a
bound: an input delay of 5 ns and a maximum delay of 10 ns from the port
(``constraints/scan_port.sdc``). ``func`` mode still holds both at 0.

The crossings check was run on the change: with ``scan_en`` free in ``shift``,
it found no crossing that the listed schemes do not cover, since ``scan_en`` is
timed against ``clk_core`` and meets the sample and register flops through the
crossing bounds.

Figures
-------

The first row is the sign-off of run 6 with the old constraints. The second is
the same layout timed with the new ones (``signoff run --only
slack,clocks,sdc,constrained,exceptions,crossings,electrical``), the third the
full sign-off of run 7, laid out under the new bound.

===================  ===============  =================  ================  ==============
Layout, constraints  Shift setup, SS  scan_en setup, SS  scan_en hold, FF  Shift hold, FF
===================  ===============  =================  ================  ==============
run 6, held          +4,405 ps        not timed          not timed         +5.0 ps
run 6, free          +3,275 ps        +3,275 ps          +66 ps            +5.0 ps
run 7, free          +3,254 ps        +3,254 ps          +64 ps            +3.9 ps
===================  ===============  =================  ================  ==============

The worst ``scan_en`` path is 1.7 ns through its buffer tree in both layouts. In
run 6 it ends at the scan enable of ``u_symbuf.held_b[43]``, in run 7 at that of
``u_fft.u_delay4.words[16][0]``. The worst shift hold in run 7 is a scan link
(``u_interp.grid_b_address[5]`` to ``[4]``), not a ``scan_en`` path.

Not checked: the tester's own timing of ``scan_en`` between the last shift and
the capture edge, which the 5 ns budget outside the block stands for.
