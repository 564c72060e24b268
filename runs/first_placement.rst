First placement of the RTL
==========================

The first placements of the full RTL missed the core clock by 64 to 86 ps, where
the target at placement is a worst slack of -47 ps. Synthesis had met 943 ps by
its own estimate (7 ps to spare), so the loss came from the layout: the scan
flops that replace the plain flops after the floorplan (SDFHx1 needs 16 to 20 ps
more setup than DFFHQNx1 at the slow corner) and the wires of the placement. The
flow as shipped repairs setup only after the clock tree, so nothing closed the
gap at placement.

Cause
-----

The failing paths were single-cycle arithmetic, all inside one unit each
(run 3a, before the fix):

=========== =========== ======== =========== ==================================================================
From        To          Paths    Worst (ps)  Worst path
=========== =========== ======== =========== ==================================================================
u_pilot     u_pilot     59       -69.4       u_pilot.u_derotate.out_i[11] to u_pilot.u_error.ii_high[22]
u_fft       u_fft       76       -65.9       u_fft.u_rotation2.first_q[2] to u_fft.u_rotation2.second_q[12]
u_interp    u_interp    21       -56.9       u_interp.align_fraction[10] to u_interp.product_high[7][21]
u_combiner  u_combiner  79       -41.9       u_combiner.u_reciprocal.error[3] to u_combiner.u_reciprocal.part_low[12]
port        u_pilot     1        -8.8        scan_en to u_pilot.u_derotate.out_q[4] (SE)
=========== =========== ======== =========== ==================================================================

The FFT path runs through the W8 constant multiplier ahead of stage 3
(``u_fft.u_rotation2``), a carry chain of full adders and majority gates about
24 cells deep between two of its registers. The pilot and interpolator paths end
in the partial products of a multiplier.

Fix
---

Setup is now repaired once after the placement's own buffering and before
legalization (``flow/resize_done.tcl``), with the flow's repair settings. The
same netlist was placed with and without it:

================================  ==============  ==============
Figure                            Run 3a          Run 3b
================================  ==============  ==============
clk_core worst slack              -69.4 ps        +15.8 ps
clk_core total negative slack     -3825.8 ps      0.0 ps
clk_core failing endpoints        236             0
clk_sample worst slack            +125.7 ps       +120.6 ps
clk_reg worst slack               +199.7 ps       +170.8 ps
design area                       28,890 um2      28,889 um2
SLVT share of the cells           not counted     7.5%
================================  ==============  ==============

The repair resized 36,962 cells (30,820 of them to another threshold, mostly
to RVT on paths with slack), removed 1,872 buffers and added 1,445, and rebuilt
263 cones of logic. It also added 34 hold buffers on memory address pins, which
it times against the memories' 50 ps hold with ideal clocks; the plan meets that
hold by advancing the memory clocks, so these buffers are to go once the clock
tree is built.

Open
----

Slack here rests on ideal clocks and placement-estimated wires, with the
memories timed from their typical-only view (derated by 10%), so these figures
are estimates. The four units above still hold the longest logic and are where
the clock tree and routing will take their margin first.
