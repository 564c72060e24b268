=================
Integration notes
=================

``demod`` is delivered as one hard block on ASAP7 with signals and supply on M2 to M7. The chip routes over it on M8 and above only where the chip keeps those layers, because the block leaves V7 and everything above it empty. This document lists what chip integration receives and what it must provide.

Views
=====

``make views`` writes every hand-off view of the final layout into build/flow/views/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``demod.gds``
     - the block with its standard cells, the memories as the kit's abstracts
   * - abstract
     - ``demod.lef``
     - size, pins on their edges, obstructions on M1 to M7, VDD and VSS as M7 pins at the block edge
   * - timing
     - ``demod_SS.lib``, ``demod_TT.lib``, ``demod_FF.lib``
     - one Liberty view per corner, each written in a session with that corner alone and without driving cells at the ports
   * - netlist
     - ``demod.v``
     - the final Verilog netlist with scan
   * - parasitics
     - ``demod_SS.spef`` and the other corners
     - extracted parasitics (the kit has one set of RC rules, so the three are equal)
   * - constraints
     - ``demod_func.sdc``, ``demod_shift.sdc``
     - the block's constraints by mode
   * - scan chains
     - ``demod_scan_chains.txt``
     - each chain's ports, clock, length and end flops, traced on the routed database (``make scan-chains``)

``make readback`` reads every view back in a session of its own, as a user of the block would, and fails on a view that does not read or breaks a rule of this document. The constraint files carry no ``set_units`` line. Their times are in ps and their loads in fF, the units of the kit's Liberty, so a session must read a Liberty file with those units first.

Supply
======

VDD and VSS are M7 shapes at the block edge, 228 for each net: 113 at the ends of the M7 straps on the north edge, 113 on the south edge, and the whole length of the strap nearest the west and the east edge, which lies 2.4 to 3.9 um inside those edges and meets the outline only at its north and south ends. The grid is fed there and nowhere else, so the chip must reach those pins with its own M7 or above. The block's static drop is held to 3% of the supply with each memory at 4 mW. The chip's own grid drop adds to it, so the chip's budget for its share of the drop must leave the block's 3% in place.

Clocks and resets
=================

The three clocks (``clk_core`` 943 ps, ``clk_sample`` 4.069 ns, ``clk_reg`` 10 ns) are mutually asynchronous and must be delivered as such. Each has its own active-low reset, which may be asserted at any time and is released inside the block through a two-flop synchronizer. The effect of each reset alone is in the interface document.

Port timing
===========

The port budgets are taken from the mean clock arrival at the block's port registers, so the chip's own clock latency to the block pin adds to them. Every input is registered at the pin except ``out_ready``, which enters the next state of ``out_valid`` within the same cycle. The receiver on the east edge must therefore drive ``out_ready`` from a flip-flop within 420 ps of its clock edge.

The Liberty views must be timed with propagated clocks at the level above. Their arcs count from the block's clock pins and include the block's own clock tree, which the views also give as clock tree paths. With ideal clocks the timer takes that insertion delay off again, and the port slack then differs from the flat timing by up to the block's clock latency. With propagated clocks the views agree with the flat sign-off timing to within 19 ps on every output and are optimistic on the inputs by up to 37 ps for setup and 22 ps for hold (``out_ready`` at SS, in the run record View read-back). A chip that times the block by its views should therefore keep that much hold margin on the inputs.

Scan
====

The block has 12 scan chains (``scan_in[11:0]`` to ``scan_out[11:0]``): ten on ``clk_core``, one on ``clk_sample`` and one on ``clk_reg``. In shift mode, ``scan_en`` and ``scan_mode`` are 1 and all three clocks run at 10 ns. ``scan_mode`` bypasses the reset synchronizers, so the reset pins act directly during test. Chains are not balanced across clocks.

The chains below were traced on the routed database from each ``scan_in`` pin through the scan input and the output of every flop to its ``scan_out`` pin, across the buffers and inverters that timing repair added. The order of every chain is the one written at stitching.

.. include:: scan_chains.rst
