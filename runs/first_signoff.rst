First sign-off
==============

Run 6 was the first layout to go through the whole sign-off run (``make
signoff``): both modes at SS, TT and FF with extracted parasitics, the decks on
the merged GDS, power and static IR drop on the workload, and the project's own
checks. Its verdict was FAIL on two checks, and every other check passed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input":
         in_data[0], in_data[112], in_data[113], in_data[16], in_data[17] and 33 more
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for demod: run once with --record, and commit it
   SIGNOFF FAIL demod (not signed off): 27 passed; failed: structure, record

Cause
-----

The 38 inputs are the 22 upper bits of ``reg_wdata`` (31 to 10) and the two low
bits of each 16-bit I and Q field of ``in_data`` (bits 1 and 0, 16 in all). No
register field is wider than 10 bits, and the register port's specification
states that reserved bits of a write are ignored. The 16 bits of ``in_data``
fell out with ``WORD_BITS`` = 14, and the interface specification does not yet
say which bits of a 16-bit field a 14-bit datapath takes.

The record check holds the main figures to ``runs/signoff.csv``, which did not
exist yet.

Fix
---

``reg_wdata[31:10]`` is listed under ``[[allow]]`` with the specification's
reason. The ``in_data`` bits stood in ``signoff/pending`` at first. The block
specification's input stage shifts each component right by ``16 - W``, so the
two lowest bits are unread by design. The interface document now says so, and
the bits are listed under ``[[allow]]`` with that reason. The next run was made with ``--record``
(``make signoff SIGNOFF_ARGS=--record``), which wrote ``runs/signoff.csv``.

Figures
-------

===============================  ====================  =========================================
Figure                           Value                 Note
===============================  ====================  =========================================
setup, func, SS                  +21.9 ps              u_combiner.u_rotator, stage1_c to ic_high
hold, func, FF                   +5.0 ps
setup, shift, SS                 +4,405 ps
hold, shift, FF                  +5.0 ps
clock latency, skew, slew        334 ps, 28 ps, 33 ps  clk_core registers, typical slew
port skew                        7.5 ps
static IR drop                   12.3 mV, 1.75%        limit 3%, fed at the 228 M7 pins per net
power                            127.5 mW              83.9 mW in the memories, 8.9 mW in clocks
DRC                              0                     271,069 markers of rules that stock blocks break
router violations, LVS           0, pass               memories as black boxes
die, utilization                 250.6 x 187.9 um      61.8% of the core
===============================  ====================  =========================================

The project's own checks passed: utilization at the floorplan 56.2% (59.3%
with scan), every control output known after reset, 12 scan chains of 19,104
flops shifted at 10 ns, 5.3% SLVT cells, and no shape above M7.

Open
----

The memories' views are typical only, so their paths, their power and the IR
drop are estimates. The DRC deck ran on 99 of the die's 494 windows.

After the fix
-------------

``make signoff`` was run again on the same layout at commit 65a78bf, with the
``in_data`` bits listed. Every check passed and the record matched:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_symbol_cycles=2045 synth_cells=75705 die_area_um2=47095 core_area_um2=45220
   cell_area_um2=14116 power_mw=127.47 period_ns=0.943 setup_slack_ns=0.021937 hold_slack_ns=0.005037
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks then passed: 12 scan chains of 19,104 flops shifted and read
back in order, 5.3% SLVT (4,512 of 85,837 cells), and no shape on V7, M8, V8
or M9 of the GDS (M7 holds 29,585).

A clean checkout of df44348, built with ``make signoff`` alone, produced the
same synthesized netlist, placement, final netlist and DEF as run 6, byte for
byte, and ended with ``SIGNOFF PASS demod: 29 passed`` and every own check
passing.

``signoff run signoff/demod.toml --release`` on the same layout, with the
release bars, ended with ``SIGNOFF PASS demod: 29 passed``.
