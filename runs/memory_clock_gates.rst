Memory clock gates
==================

Release 2.0 gates each memory's clock with a strong clock gate (ICGx8DC) that
takes the place of the branch's BUFx6f leaf buffer and drives the macro's clock
pin alone (design review item P2). Before the gates were committed, the memory
branch was built with them on the folded RTL with only the memory gates added,
and every memory had to lead its earliest driver by 60 ps at FF after the tree.
The trials ran the clock tree stage alone from one placed database (runs 9a to
9m), with the figures of ``build/flow/reports/memory_clock.rpt``.

Cause
-----

The first trial (9a) kept the release 1.1 branch and only swapped the leaves.
The north row kept its lead, but the seven FFT memories in the south row fell to
20 to 38 ps. The gate itself is quick (30 ps into the 25 fF clock pin), but its
clock pin is 6.5 fF against about 1 fF for a BUFx6f, and the south trunk drove
seven of them over a star of up to 100 um:

.. code-block:: text

   memory_clock_trunk_south/Y (BUFx24)              7  66.7 fF   85.4 ps
   u_fft.u_delay1.u_ram_a0.u_clock_gate.../CLK       slew 174.3  wire 57.7 ps  143.0 ps
   u_fft.u_delay1.u_ram_a0.u_clock_gate.../GCLK                  30.0 ps  173.1 ps
   u_fft.u_delay1.u_ram_a0.u_macro/clk                                    179.0 ps

Release 1.1 did not meet 60 ps on the south row either: its FFT memories led by
55.2 to 60.7 ps at FF after the tree, against the 50 ps that its flow asked
for. The south row's branch runs about 190 um from the north pin, and that wire
is as slow at FF as at SS, while the register tree speeds up.

Fix
---

The rows are cut into groups of up to four memories, each with its own trunk
three quarters of the way from the nearer root end to the group's middle, so
that each star is short. Four BUFx12f buffers then stand ahead of the register
tree's root buffer, on its side of the root net only, so every flop is about
45 ps later at FF while the memory branch is not. Delay buffers ahead of each
gate still take back any lead above 60 ps, so the north memories carry five or
six of them. (On the fully gated RTL the bar for adding one became 65 ps, since
repair after the branch moved one memory 0.6 ps, run 11a.)

=====  ==============================================  ============  ============
Run    Branch                                          South row     North row
=====  ==============================================  ============  ============
9a     release 1.1 branch, gates as leaves             20.2 to 38.5  65.0 to 70.3
9b     BUFx6f leaf ahead of each gate                  39.3 to 47.1  60.4 to 69.1
9c     groups of four                                  35.0 to 55.1  60.3 to 66.7
9d     groups of four, trunks at 3/4                   42.0 to 54.3  62.1 to 69.8
9e     trunks at 3/4                                   32.9 to 47.6  60.8 to 69.6
9f     BUFx24 at the clock pin                         18.8 to 37.1  64.8 to 70.1
9g     9d with a BUFx24 at the clock pin               41.9 to 54.3  62.0 to 69.8
9h     9d with one BUFx12f root delay buffer           42.2 to 54.5  62.4 to 70.0
9i     9d with one BUFx4f root delay buffer            44.1 to 56.4  60.0 to 63.8
9j     9d with two BUFx4f root delay buffers           52.6 to 64.9  60.9 to 68.5
9k     9d with two BUFx12f root delay buffers          50.8 to 63.1  60.7 to 68.3
9l     9d with three BUFx12f root delay buffers        59.7 to 72.0  60.3 to 70.1
9m     9d with four BUFx12f root delay buffers (kept)  66.5 to 74.6  62.2 to 70.3
=====  ==============================================  ============  ============

Figures are the advance at FF over the earliest driver, in ps, after the tree
and its repair, with the extraction rules' wire estimates. Run 9m, memory by
memory (ps):

.. code-block:: text

   memory                             corner drivers memory_ps earliest     mean   latest  advance from_mean
   u_fft.u_delay1.u_ram_a0.u_macro    fast        42    148.2    217.4    238.6    258.9     69.2    102.1
   u_fft.u_delay2.u_ram_a.u_macro     fast        42    152.3    218.8    241.6    261.6     66.5    100.6
   u_fft.u_delay3.u_ram.u_macro       fast        73    153.0    221.3    243.9    264.7     68.3    102.2
   u_interp.u_grid_b.u_macro          fast       138    152.5    214.7    237.1    261.7     62.2     95.4
   u_pilot.u_history.u_macro          fast       266    150.1    213.6    236.0    258.6     63.5     96.5
   PASS advance of 60.0 ps or more at fast on every memory

===========================================  ===============  ===============
Figure after the tree                        Run 9a           Run 9m
===========================================  ===============  ===============
least advance at FF                          20.2 ps          62.2 ps
advance at SS from the drivers' mean         128 to 166 ps    138 to 200 ps
clk_core setup at SS after repair            not reached      +11.5 ps
hold buffers added after the tree            not reached      2,178
===========================================  ===============  ===============

The cost is a longer lead at SS, which the memories' input paths absorb, and more
hold buffers on the memory outputs, whose data now leaves earlier against the
flops that capture it (run 9d added 1,746). The stage now stops when any memory
falls under 60 ps at FF after the tree. After routing the project keeps the
memories' own hold of 50 ps as the bar (``memory_clock_routed.rpt``).

Not checked by these trials: the routed advance, timing after routing, and the
register banks' gates, which came later.
