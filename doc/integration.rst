=================
Integration notes
=================

``demod`` is delivered as one hard block on ASAP7. Its signals and supply use M1 to M7, which is the whole stack of the chip, since the chip has no M8 or M9. The block is therefore an obstruction to chip routing on M1 to M7 everywhere but at its pins, and chip wires go around it. This document lists what chip integration receives, what it must provide, and which figures are estimates.

Views
=====

``make signoff`` builds every view from the layout that it signs off, through ``make views``, and then reads each one back (``make readback``). The files are in build/flow/views/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``demod.gds``
     - the block with its standard cells; the memories are the kit's empty placeholder cells
   * - abstract
     - ``demod.lef``
     - size, signal pins on their edges, obstructions over the whole block on M1 to M7, VDD and VSS as M7 pins, nothing on V7 or above
   * - timing
     - ``demod_SS.lib``, ``demod_TT.lib``, ``demod_FF.lib``
     - one Liberty view per corner, each written in a session with that corner alone and without driving cells at the ports
   * - netlist
     - ``demod.v``
     - the final Verilog netlist with scan
   * - parasitics
     - ``demod_SS.spef``, ``demod_TT.spef``, ``demod_FF.spef``
     - extracted parasitics (the kit has one set of RC rules, so the three are equal)
   * - constraints
     - ``demod_func.sdc``, ``demod_shift.sdc``
     - the block's constraints by mode, standing alone, with the port budgets written against fixed reference pins
   * - scan chains
     - ``demod_scan_chains.txt``
     - each chain's ports, clock, length and flops in order, traced on the routed database

The constraint files carry no ``set_units`` line. Their times are in ps and their loads in fF, the units of the kit's Liberty, so a session must read a Liberty file with those units first.

The memories' GDS cells (``fakeram7_256x32``, ``fakeram7_128x64``, ``fakeram7_256x256``, ``fakeram_256x128``) are the kit's empty placeholders. The chip must replace them with its own memory views at the merge. Each memory cell also holds one rectangle on the unnamed layer 26/0, which the merge must accept or drop. Every memory timing, power and IR figure of the block rests on the kit's typical-only memory views and is an estimate.

Supply
======

VDD and VSS are M7 pins, 228 shapes for each net: the ends of the M7 straps on the north and the south edge, and one full-height strap near each of the west and east edges, 2.4 to 3.9 um inside them, which meets the outline only at its north and south ends. The block's grid is fed there and nowhere else. The chip must reach these pins with M7 of its own, abutting the strap ends on the north and south edges, because no supply can be brought in from above. At the workload's 127.0 mW the block draws about 180 mA on each rail at 0.7 V.

The block's static drop is held to 3% of the supply (21 mV at 0.7 V) with each memory at 4 mW, fed at its pins. Layout run 7 measured 11.9 mV (1.70%) on the worst rail at the workload's power. The chip's own grid drop up to the block pins adds to it, so the chip's budget must leave the block's 3% in place.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Pin
   * - ``clk_core``
     - 833 ps (1.2 GHz grade) or 943 ps (1.06 GHz grade), from release 3.0 on one layout
     - 10 ns
     - north edge
   * - ``clk_sample``
     - 4.069 ns
     - 10 ns
     - west edge
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - south edge

The three clocks are mutually asynchronous and must be delivered as such, each with its own tree up to the block pin. The block's own tree takes 331 ps from the ``clk_core`` pin to the mean register at SS in layout run 7. The chip must balance its clock to the block against that latency, which the Liberty views carry as the clocks' insertion delay.

Each clock has its own active-low reset pin (``rst_core_n``, ``rst_sample_n``, ``rst_reg_n``), which may be asserted at any time without a clock and is released inside the block through a two-flop synchronizer. The chip need not synchronize them. The effect of each reset alone is given in the interface document (Resets).

Port timing
===========

Every budget counts from the mean clock arrival at the block's port registers, so the chip's clock latency to the block pin adds to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``in_data``, ``in_valid``, ``in_sym_start``
     - west
     - ``clk_sample``
     - input delay 0 to 1.6 ns
   * - ``err_phase``, ``err_timing``
     - west
     - ``clk_sample``
     - output delay 0 to 330 ps
   * - ``out_i``, ``out_q``, ``out_weight``, ``out_carrier``, ``out_valid``
     - east
     - ``clk_core``
     - output delay 0 to 420 ps
   * - ``out_ready``
     - east
     - ``clk_core``
     - input delay 0 to 420 ps
   * - ``reg_*``
     - south
     - ``clk_reg``
     - input and output delay 0 to 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - each chain's clock, all three for ``scan_en``
     - half of the clock period, in shift mode 5 ns

Every input is registered at the pin except ``out_ready``, which enters the next state of ``out_valid`` within the same cycle. The receiver on the east edge must therefore drive ``out_ready`` from a flip-flop on ``clk_core`` within 420 ps of its clock edge. The minimum input delay of every input is 0, so hold at the block pins is the block's own and the chip need not pad its inputs beyond the margin below. For ``scan_en`` the window of 0 to 5 ns holds against each of the three clocks, which is one window when the tester drives them in phase.

The Liberty views must be timed with propagated clocks at the level above. Their arcs count from the block's clock pins and include the block's own clock tree. With ideal clocks the timer takes that insertion delay off again, and the port slack then differs from the flat timing by up to the block's clock latency. With propagated clocks, the views of layout run 7 were up to 15 ps pessimistic for setup on the outputs, and optimistic for setup on the inputs by up to 34 ps and for hold on every port by up to 20 ps, both at most on ``out_ready`` at SS (run record View read-back). A chip that times the block by its views should therefore keep 20 ps of hold margin at the block pins.

Scan
====

The block has 12 scan chains: ten on ``clk_core``, one on ``clk_sample`` and one on ``clk_reg``, with no chain mixing clocks. For test, ``scan_mode`` is held at 1 and all three clocks run at 10 ns. ``scan_en`` at 1 shifts and at 0 captures, and it is timed against each of the three 10 ns clocks with 5 ns outside the block and 5 ns inside, to every flop's scan enable and every clock gate's test enable, and hold at each of these pins is checked against the pin's own clock. ``scan_mode`` also bypasses the reset synchronizers, so the reset pins act directly during test. The chains end on flops driven by their own clock, so the tester must shift each chain on its own clock. In functional operation ``scan_en`` and ``scan_mode`` must be held at 0.

The chains below were traced on the routed database from each ``scan_in`` pin through the scan input and the output of every flop to its ``scan_out`` pin, across the buffers and inverters that timing repair added. The order of every chain is the one that the stitch by clock leaf wrote after the tree was built. Chains are not balanced across clocks.

.. include:: scan_chains.rst

Power
=====

The sign-off run of layout run 7 gave 127.0 mW at the 943 ps core clock on the ``workload`` run of the testbench (sustained traffic at the minimum prefix), 83.9 mW of it in the memories, which are the specification's 4 mW each. Power and drop are estimates, because the memories have typical-only views.

Release 2.0
===========

Release 2.0 is the block with the branch mask of release 1.1 (interface document, Registers) and with clock gating on its memories and register banks (block specification, Clock gating). It is built to drop in for release 1.1. The die, the signal pins with their shapes, layers and order along each edge, the supply pins, the places and orientations of the memories, the power grid and the floorplan are those of release 1.1, and ``make check-dropin`` compares the final DEF with a table taken from the final DEF of release 1.1 (block specification, Verification). The abstract is therefore that of release 1.1 apart from its obstructions, and the chip's floorplan, supply and port connections stay as they are. The timing views, the netlist and the GDS must replace those of release 1.1, because the logic and the clock tree inside the block changed.

Four buffers now stand ahead of the register tree of ``clk_core`` and delay every flop by about 45 ps at FF (block specification, Clock tree), so the block's insertion delay grows: the block's tree takes 428 ps from the ``clk_core`` pin to the mean register at SS in layout run 12, against 331 ps in layout run 7. The chip must balance its clock against the latency in the timing views of release 2.0. The sign-off run of layout run 12 gave 96.4 mW on the ``workload`` run, 60.9 mW of it in the memories, and a static drop of 11.1 mV (1.59%) on the worst rail, both estimates like every power figure of the block (block specification, Power).

The views of layout run 12 were read back against the sign-off's flat timing, with propagated clocks: up to 22 ps pessimistic for setup on the outputs, and optimistic for setup on the inputs by up to 46 ps and for hold on every port by up to 27 ps, both at most on ``out_ready`` at SS. A chip that times release 2.0 by its views should therefore keep 27 ps of hold margin at the block pins, where 20 ps served release 1.0.

The scan chains of release 2.0 are listed under Scan (12 chains, 19,181 flops), as the read-back of ``make signoff`` traced them on layout run 12. The clock gates' test enable is ``scan_en``, so every chain shifts on free clocks.

Releases 1.0 and 1.1 are rebuilt from their commits. ``git checkout 6905efa`` followed by ``make signoff`` builds release 1.0 and its views in build/flow/views/. ``git checkout c20d2e9`` followed by ``make signoff`` rebuilds release 1.0, checks it against layout run 7, and applies the branch mask to it as a functional ECO, with the views of release 1.1 in build/flow/views_branch_mask/.

Release 2.1
===========

Release 2.1 is the function of release 2.0, with the same RTL, laid out again with spare cells for functional fixes in metal alone (block specification, Spare cells). It drops in for releases 2.0 and 1.1: die, pins, supply pins, memory places and the power grid are unchanged, and ``make check-dropin`` compares its final DEF with the table of release 1.1. The timing views, the netlist and the GDS must replace those of release 2.0, because the layout inside the block changed. The sign-off run of layout run 13 gave 96.0 mW on the ``workload`` run and a static drop of 10.9 mV (1.56%) on the worst rail, both estimates. Its tree takes 434 ps from the ``clk_core`` pin to the mean register at SS, against 428 ps in release 2.0.

The scan chains under Scan include 85 spare flops, eight or nine on each ``clk_core`` chain. A spare flop shifts like any flop, and in functional operation it captures 0 from its tied D, and its output reaches only the next flop's scan input.

Release 2.0 is rebuilt by ``make signoff`` on commit 15357fd and release 2.1 on commit c3364ca, each with its views in build/flow/views/.

Spare cells
-----------

A metal-only fix keeps every cell, its place, the fill and the taps, and changes only wires and vias on M1 to M7. The spares are grouped in 46 islands: 39 in the open rows on a grid of about 27 um, and 7 small ones at mid-depth in the memory channels. Every standard cell outside the channels lies within 17 um of an open-row island, and a cell in a channel within 42 um of an island. Each spare is named ``spare_ISLAND_KIND_N``, with ``ISLAND`` ``rNN`` or ``cN``, and ``get_cells spare_*`` or a query of the database by that prefix finds them all.

Every combinational spare has its inputs on its island's tie nets (``spare_ISLAND_high`` for inverters, buffers and hold cells, ``spare_ISLAND_low`` for the rest) and its output open. A fix disconnects the inputs that it uses from the tie net and connects them and the output by routing alone. The combinational spares, the tie cells and their nets are dont_touch. A spare flop is clocked from the nearest free leaf of the ``clk_core`` tree and sits on a scan chain with D on the tie-low net, so a fix rewires only its D and its QN keeps the chain. A multiplexer is an AO22 with a spare inverter on the select. A new held register is a spare flop whose D comes from such a multiplexer, selecting between the new value and the flop's own output through a spare inverter, since the flop has only QN. Each island keeps hold cells (HB1xp67) for the hold repair of the rewired paths.

The mix of each kind of island, and the place and scan chains of each island in the layout that ``make signoff`` last built (layout run 14 for release 3.0), follow. A spare counts as used in the tables when its output drives a net. A spare flop counts as used when its D is off the tie-low net or its output reaches more than its chain, and a tie cell when its net reaches more than the spares of its island.

.. include:: spare_islands.rst

Release 2.2
===========

Release 2.2 is release 2.1 with one change at the register port, made in metal alone on the routed database of release 2.1 (layout run 13) by rewiring three spare cells of island ``r09``. ``reg_rdata`` reads 0 in every ``clk_reg`` cycle in which ``reg_ack`` is low. It takes the data of an access at the edge at which ``reg_ack`` rises, as before, holds it while ``reg_ack`` is high, and returns to 0 at the edge at which ``reg_ack`` falls. The rule holds through each reset alone and in the first ``clk_reg`` cycle after each reset ends. A chip can therefore OR the read data of several blocks onto one bus. Nothing else at the ports or in the registers changes. At release 2.2's commit the interface document (Register port) in the tree described releases up to 2.1, and the fix's patch to it, in eco/read_clear/ with the RTL and testbench patches, gave the new rule in full; from release 3.0 on the tree's interface document holds it.

The fix drops in for releases 2.1, 2.0 and 1.1. Every cell, its place and orientation, the fill, the taps, the pins and the power grid are those of release 2.1, and ``make check-dropin`` compares the fix's final DEF with the table of release 1.1. Only wires and vias on M1 to M4 changed, in an area of 12.3 by 16.7 um at x 87.4 um, y 40.9 um, so the masks M1, V1, M2, V2, M3, V3 and M4 are new and every other mask is that of release 2.1. The netlist, the GDS and the timing views must replace those of release 2.1, because three spares now carry logic. ``make signoff`` writes them in build/flow/views_read_clear/. The clocks and the port budgets are those of release 2.1, and the clock latency at the block pins is within 0.1 ps of it.

In the netlist the read bank's 32 data gates take the register reset and the access's completion from the spare AND2 ``spare_r09_and2_1`` (net ``read_clear_data``), and the read gate's enable comes from the spare OR2 ``spare_r09_or2_0`` of the old enable and the clear term of the spare NOR2 ``spare_r09_nor2_0`` (nets ``read_clear_term`` and ``read_clear_enable``). eco/read_clear/map.tsv lists every pin moved.

Release 2.2 is rebuilt by ``make signoff`` on commit 6a8000c, which builds release 2.1 and then makes the fix on it as the layout variant ``read_clear``.

Spares left
-----------

1,113 of the 1,116 spares are free after the fix. The table below is written from the fix's final DEF, and counts a spare as used by the same rules as the table of release 2.1.

.. include:: spare_islands_read_clear.rst

Release 3.0
===========

Release 3.0 is the function of release 2.2 laid out again for a 1.2 GHz speed grade: ``clk_core`` at 833 ps. The same layout is also the 1.06 GHz grade of releases 1.0 to 2.2, and is signed off at both. ``clk_sample`` stays at 4.069 ns and ``clk_reg`` at 10 ns, and every port budget of the interface document is unchanged in nanoseconds at both grades. The block supports any ``clk_core`` period from 0.833 to 0.943 ns with the sample clock at 4.069 ns, a ratio of 4.315 to 4.885 core cycles a sample (block specification, Schedule and latencies).

It drops in for releases 2.2, 2.1, 2.0 and 1.1: the die, the signal pins with their shapes, layers and order, the supply pins, the power grid and every memory's place and orientation are those of release 1.1, and ``make check-dropin`` compares the final DEF with the table of release 1.1. Every cell and wire is new, so the netlist, the GDS, the LEF, the Liberty, the SPEF and the SDC of release 3.0 replace those of earlier releases as a whole. ``make signoff`` writes them in build/flow/views/: the SDC by mode and grade (``demod_func_1200.sdc``, ``demod_func_1060.sdc``, ``demod_shift_1200.sdc``, ``demod_shift_1060.sdc``), and the Liberty at SS, TT and FF timed on the 1.2 GHz func SDC. A chip that runs the 1.06 GHz grade uses the same Liberty, since its arcs do not depend on the period.

At the ports, one behaviour differs from releases 1.0 to 2.1 and equals release 2.2: ``reg_rdata`` reads 0 in every ``clk_reg`` cycle in which ``reg_ack`` is low (interface document, Register port). Release 2.2 made this in metal on spares; release 3.0 has it in the RTL, so the three spares of island ``r09`` that release 2.2 used are free again, and all 1,116 spares of the 2.1 mix are free (spare table under Spare cells, written from the final DEF of release 3.0).

The cells are LVT but for SLVT where LVT could not close and the clock gates that the RTL instantiates, which stay RVT. The spares keep the mix of release 2.1 and are LVT now, since RVT is out of the flow's cell list. Five buffers now stand ahead of the register tree of ``clk_core``, one more than in release 2.0, so that the memories still lead their drivers by 60 ps at FF under the faster tree (block specification, Clock tree): the block's tree takes 396 ps from the ``clk_core`` pin to the mean register at SS in layout run 14. Hold inside the block is met by 3.3 ps at FF at sign-off. The block has not been timed flat at a chip's top, and a chip that does so must check hold inside it.

Release 3.0 is rebuilt by ``make signoff`` on its commit (README, Releases), which builds layout run 14 from the RTL and signs it off at both grades.

Release 3.1
===========

Release 3.1 is the RTL of release 3.0 laid out again with the scan chains stitched by clock leaf after the tree is built, so that most scan links join two flops of one leaf net and need no hold buffer (block specification, Clock tree). It drops in for releases 3.0, 2.2, 2.1, 2.0 and 1.1: die, pins, supply pins, power grid and every memory's place and orientation are those of release 1.1, checked by ``make check-dropin``, and it is signed off at both grades on one layout. The netlist, GDS, LEF, Liberty, SPEF and SDC replace those of release 3.0 as a whole, as the hold buffers and the cells around them changed.

Nothing changes at the pins. The 12 chains keep their clocks, their scan ports and their lengths (1,810 flops on chains 0 to 4, 1,809 on chains 5 to 9, 1,094 on chain 10 and 77 on chain 11), so a chip's test program keeps its chain lengths and polarities, since every link still inverts once through QN. Which flops sit on which chain, and in which order, has changed: a chip's scan patterns must be generated again from the chain table below or from ``demod_scan_chains.txt`` among the views. A spare flop now sits on the chain of its own leaf net, so the number of spares on each chain differs from release 3.0 (scan chain table under Scan chains).

Release 3.1 is rebuilt by ``make signoff`` on its commit (README, Releases).

Release 4.0, compact outline
============================

Release 4.0 is the RTL and the synthesized netlist of release 3.1 laid out on a smaller die, for a chip that has less room for the block. It is signed off at both grades, with every limit of the base outline but the die. The compact outline is not a drop-in for the base outline or any earlier release: the die, every signal pin's position, the supply pins and the memories' places differ, while the ports, their edges and their order along each edge are those of release 1.1. Both outlines stay on main, and ``make signoff`` builds both.

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline (releases 1.0 to 3.1)
     - Compact outline (release 4.0)
   * - die
     - 250.614 x 187.920 um, 47,095 um2
     - 236.196 x 177.120 um, 41,835 um2
   * - core
     - 2.160 to 248.454 um by 2.160 to 185.760 um
     - 2.160 to 234.036 um by 2.160 to 174.960 um
   * - signal pins
     - release 1.1's table, checked by ``make check-dropin``
     - the same edges, layers and order, new positions (doc/pins_compact.rst), checked by ``make check-pin-order``
   * - supply pins, M7
     - 228 shapes of each net
     - 214 of VDD and 216 of VSS, at the strap ends on the north and south edges and along one full-height strap near each of the west and east edges
   * - scan chains
     - doc/scan_chains.rst
     - doc/scan_chains_compact.rst, with the base outline's chain lengths
   * - spare islands
     - doc/spare_islands.rst
     - doc/spare_islands_compact.rst, 39 open-row and 7 channel islands of the 2.1 mix
   * - views
     - build/flow/views/
     - build/flow/compact/views/, built with ``OUTLINE=compact``

The views of the compact outline have the same names and contents as those of the base outline (Views), with the SDC by mode and grade, and are read back in the same way (``make readback OUTLINE=compact``). The constraints, the port budgets, the clocks and the resets are those of release 3.1. The pin table, the scan chain table and the spare table of the compact outline are written from its final DEF by ``make scan-chains OUTLINE=compact``. The timing, power and drop figures of the compact layout are given in the README and in its run record (Compact outline).

