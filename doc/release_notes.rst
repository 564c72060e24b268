==========================
Guinet-DEMOD release notes
==========================

Releases 1.0 to 3.1 of ``demod`` lay the block out on the base outline, a 4:3 die of 250.614 x 187.920 um (47,095 um2) fixed at RTL freeze, on ASAP7 with the metal stack cut to M7. From release 2.0 on, every release drops in for release 1.1, with its die, pins, supply pins and memory places. Each release was signed off from the commit that the table below names.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Verdict
     - Date of the run
   * - 1.0
     - 6905efa
     - SIGNOFF PASS in ``make signoff`` on a clean checkout, and in ``signoff run --release`` on the same layout (runs/release.rst)
     - 2026-12-20
   * - 1.1
     - c20d2e9
     - SIGNOFF PASS for release 1.1 and for the rebuilt release 1.0 in one ``make signoff`` on a clean checkout, and in ``signoff run --release`` on the same layout (runs/eco_branch_mask.rst)
     - 2026-12-21
   * - 2.0
     - 15357fd
     - SIGNOFF PASS in a plain ``make signoff`` on a clean checkout, its record included, with the power goal met, every own check passing and the final netlist proved equal to the RTL (runs/release_2_0.rst); layout run 12, record of commit 18454af (runs/power_recovery.rst)
     - 2026-12-21
   * - 2.1
     - c3364ca
     - SIGNOFF PASS in a plain ``make signoff`` on a clean checkout, its record included, with every own check passing, the spare check among them, and the final netlist proved equal to the RTL, and in ``signoff run --release`` on the same layout (runs/release_2_1.rst); layout run 13
     - 2026-12-21
   * - 2.2
     - 6a8000c
     - SIGNOFF PASS for release 2.1 (layout run 13 rebuilt byte for byte) and for the fix ``read_clear`` on it, in one plain ``make signoff`` on a clean checkout, its record included, with every own check passing on both layouts, and in ``signoff run --release`` on the fix's layout (runs/release_2_2.rst); metal-only fix on layout run 13 (run 13f)
     - 2026-12-21
   * - 3.0
     - 8ca6a13
     - SIGNOFF PASS at 1.2 GHz (signoff/demod_1200.toml) and at 1.06 GHz (signoff/demod.toml) on one layout, in one plain ``make signoff`` on a clean checkout, its record included, with every own check passing and the final netlist proved equal to the RTL, and at 1.2 GHz in ``signoff run --release`` on the same layout (runs/release_3_0.rst); layout run 14
     - 2026-12-22
   * - 3.1
     - aad3adc
     - SIGNOFF PASS at 1.2 GHz and at 1.06 GHz on one layout, in one plain ``make signoff`` on a clean checkout, its record included, with every own check passing and the final netlist proved equal to the RTL, and at both grades in ``signoff run --release`` on the same layout (runs/release_3_1.rst); layout run 15
     - 2026-12-22

Each release is rebuilt from its commit: ``git checkout 6905efa`` (1.0), ``c20d2e9`` (1.1), ``15357fd`` (2.0), ``c3364ca`` (2.1), ``6a8000c`` (2.2), ``8ca6a13`` (3.0) or ``aad3adc`` (3.1), then ``make signoff``. Release 1.1 is built there as an ECO on release 1.0, and release 2.2 as a metal-only fix on release 2.1, from the patches that its commit holds.

Release 3.1
===========

Release 3.1 is the RTL of release 3.0 laid out again with the scan chains stitched by clock leaf after the clock tree and before hold repair, signed off on one layout at both grades; it drops in for 3.0, 2.2, 2.1, 2.0 and 1.1, with the same pins and chain lengths and a new chain membership (doc/scan_chains.rst).

Results
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` in the working tree on layout run 15 (an empty build folder, 8 threads), in which both sign-off runs gave SIGNOFF PASS (28 passed each) and every own check passed; commit aad3adc holds its record, and the plain ``make signoff`` on a clean checkout of that commit rebuilt layout run 15 and gave the same figures. runs/release_3_1.rst and runs/hold_recovery.rst give the figures in full. Targets are those of release 3.0 and the table of the hold recovery plan, set before the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.2 GHz grade
     - 1.06 GHz grade
   * - core clock, SS, 5% OCV
     - 833 ps, setup at least +10 ps / 943 ps
     - met, +17.4 ps (func)
     - met, +124.1 ps
   * - hold at FF
     - at least +3.0 ps in both modes
     - +3.8 ps func, +3.4 ps shift (worst at any corner +3.2 ps, TT shift)
     - the same
   * - hold buffers
     - total at most 2,900; scan at most 1,200; functional within 5% of 1,764
     - 1,985; scan 265; functional 1,720 (-2.5%) (``make hold-report``)
     - same layout
   * - power on the workload
     - at most 100.2 mW, set before the run
     - 100.1 mW (estimate)
     - 98.1 mW (estimate)
   * - static IR drop
     - at most 3% per rail
     - 1.84% (12.86 mV)
     - 1.75% (12.22 mV)
   * - standard-cell area
     - at most 13,350 um2
     - 13,303.3 um2 (3.0: 13,457.3)
     - same layout
   * - wire length
     - within 2% of 3.0's
     - sign-off 419,686 um (+1.6%); signal +1.7%, SI nets +1.6%, scan links -15.6% (``make wire-length``)
     - same layout
   * - routing
     - no overflow, clean
     - no global-route overflow, 0 router violations, DRC clean on 99 of 494 windows, LVS as far as checked
     - the same
   * - scan
     - 12 chains of 3.0's lengths, flushed
     - 1,810 x 5, 1,809 x 5, 1,094, 77; flushed by ``make check-scan``
     - same layout
   * - drop-in against 1.1
     - die, pins, supply pins, memories
     - equal (``make check-dropin``)
     - same layout
   * - function, mutants, coverage
     - as 3.0
     - bench 17 of 17; 30 of 30 and 17 of 20 (survivors 91, 92, 100); lines 98.5%, branches 96.9%
     - the same
   * - power-up from random state
     - locked testbench, two seeds, four cases
     - 16 of 16 runs pass; the copy without the output queue's pointer reset fails (``make power-up``, ``make power-up-faults``, runs/power_up.rst)
     - the same runs
   * - equivalence of the final netlist
     - proved
     - proved (``make equivalence-final``)
     - same netlist

.. image:: layout.png

The picture shows the final placement of release 3.1 (layout run 15), drawn by ``make layout-picture`` with the wiring and the power grid left out: the memories by function, the standard cells coloured by unit, the spare islands in black, and the pins by edge. Releases 3.0 (layout run 14), 2.1 and 2.2 (layout run 13) have the same memories, pins and islands; run 15 keeps run 14's placement before the tree.

Status
------

Release 3.1 (layout run 15) is signed off as commit aad3adc: a plain ``make signoff`` on a clean checkout of that commit (a fresh clone with an empty build folder, 8 threads, alone on the machine) built layout run 15 from the RTL and gave SIGNOFF PASS for demod_1200 and for demod (28 checks passed each, the record among them; lock, frozen, antenna, rebuilt, levels and faults had nothing to judge), with the record's figures, every own check passing and the final netlist proved equal to the RTL by the equivalence checker, in 39 minutes. ``signoff run --release`` with demod_1200.toml and with demod.toml on that layout gave SIGNOFF PASS (29 checks passed each, the lock and the record among them; 30 of 30 mutants and 16 of 20 in control logic by the locked testbench alone, survivors 91, 92, 97 and 100). The record was written by ``make signoff SIGNOFF_ARGS=--record`` in the working tree (runs/release_3_1.rst); it is committed in aad3adc. signoff/pending is empty.

Closed in release 3.1: the power-up runs from random registers and memory words and their bad input, and the four-state run traced by output group (runs/power_up.rst); the study of run 14's scan links and the hold report's H1 rule; the stitch by clock leaf after the tree with the chain lengths held by the floorplan check; layout run 15 within every target of the plan; the CI in three streams (952 s on commit 25ae22f); the record; the plain run on a clean checkout and the release bars at both grades; the difference of two between the hold buffers on scan links (267) and the hold report's scan class (265), traced to two buffers on links that also drive functional loads (runs/release_3_1.rst).

The test command in three streams passed in 16 minutes (952 s) on a clean checkout of commit 25ae22f with an empty HOME, alone on the machine, and its two streams of function checks ended within 14 minutes, beside the third. Release 3.0's test command ran the same function checks one grade after the other and took 45 minutes beside a release run (commit 3f626e0).

Open in release 3.1:

* Hold is met by 3.2 ps at its worst corner (TT, shift) and by 3.4 ps at FF.
* 39 ends on ``in_data`` carry two HB1xp67 where one HB2xp67 would serve; no step merges them (runs/hold_recovery.rst).
* The survivors 91, 92 and 100 of the mutant check stay (97 too in a ``--release`` run, which counts the locked bench alone); power and IR are estimates; DRC ran on a fifth of the windows and LVS extracted no device.
* runs/signoff.csv keeps the rows of release 2.2's configuration demod_read_clear, which no check reads.

The rows of demod_read_clear, open in release 3.0 as well, were removed from runs/signoff.csv in the work on release 4.0.

Release 3.0
===========

Release 3.0 is the function of release 2.2, with its fix in the RTL, laid out anew on the same footprint for a 1.2 GHz core clock (833 ps), with LVT as the base Vt, and signed off on one layout at 1.2 GHz and at 1.06 GHz. It drops in for 2.2, 2.1, 2.0 and 1.1.

Results
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` in the working tree on layout run 14, in which both sign-off runs gave SIGNOFF PASS (28 passed each) and every own check passed; commit 8ca6a13 holds its record, and the plain ``make signoff`` on a clean checkout of that commit rebuilt the same final DEF and netlist and gave the same figures. Rows say where a figure comes from elsewhere. The 1.2 GHz grade is signed off under signoff/demod_1200.toml with the locked 1.2 GHz limits, the 1.06 GHz grade under signoff/demod.toml with the statement of work's limits, both on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.2 GHz grade
     - 1.06 GHz grade
   * - core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty
     - 833 ps (25.0 ps) / 943 ps (28.3 ps)
     - met, setup slack +18.3 ps (func)
     - met, +125.0 ps (func)
   * - sample and register clocks
     - 4.069 ns, 10 ns
     - met
     - met
   * - hold at FF, 10 ps uncertainty
     - no negative slack
     - met, +3.3 ps in both modes
     - met, +3.3 ps in both modes
   * - scan at 100 MHz on every clock
     - 10 ns
     - met, setup +3,260 ps (shift)
     - met, +3,260 ps
   * - port budgets
     - unchanged in ns
     - met (sdc, slack and clocks checks)
     - met
   * - throughput and latencies
     - ``symbol_cycles`` at most 2048; 2048 samples, 24 and 400 cycles
     - 2045; RTL assertions in every bench run at 0.833 ns
     - 2045; the same at 0.943 ns
   * - power on the workload
     - at most 108.1 mW, set before the run
     - 100.2 mW (estimate)
     - 98.2 mW (estimate)
   * - static IR drop
     - at most 3% per rail
     - 1.85% (12.96 mV)
     - 1.76% (12.31 mV)
   * - function
     - 2.2's, the locked bench and the register port testbench
     - bench 17 of 17 items at 0.833 ns
     - bench 17 of 17 at 0.943 ns
   * - lost reset of ``row_valid``
     - caught (design review S5)
     - mutant 102 caught by ``reset_core``; ``make reset-core-faults`` fails the case at 0.833 ns
     - mutant 102 caught; the same at 0.943 ns
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30 and 17 of 20 with the register port testbench (survivors 91, 92, 100)
     - the same
   * - coverage
     - lines and branches at least 90%
     - 98.5%, 96.9%
     - 98.5%, 96.9%
   * - SLVT share
     - at most 25% (flow's aim 20%)
     - 12.2% of the final cells, spares included (``make check-slvt``)
     - same layout
   * - drop-in for 2.2, 2.1, 2.0 and 1.1
     - die, pins, supply pins, memory places and orientations of 1.1
     - equal (``make check-dropin``)
     - same layout
   * - spares
     - the 46 islands of the 2.1 mix, about 1% of the standard-cell area
     - 46 islands, 1,116 cells in LVT, 0 used (``make check-spares``)
     - same layout
   * - memory clock lead over the earliest driver at FF
     - at least 60 ps after the tree, 50 ps routed
     - 66.2 to 76.0 ps after the tree, 68.2 to 82.1 ps routed
     - same layout
   * - hold buffers
     - counted by class against 2.1 (3,413)
     - 4,847 against 3,413: scan 3,185 against 1,944 with LVT flops, other 708 against 531 (``make hold-report``)
     - same layout
   * - stage targets at SS
     - placement within 5% of 833 ps; global route within 15 ps of 0
     - +23.7 ps placed, +9.1 ps at global route, +11.7 ps routed (the flow's timing, run 14)
     - --
   * - instances
     - ceiling of 100,000 cells
     - 69,995 at synthesis, 80,161 placed
     - same layout
   * - routing, DRC, LVS
     - clean
     - 0 router violations; DRC clean on the 99 of 494 windows checked; LVS clean as far as checked
     - the same
   * - equivalence of the final netlist with the RTL
     - proved
     - proved by the equivalence checker (``make equivalence-final``)
     - same netlist

runs/release_3_0.rst gives the timing at every corner in both modes and grades, the paths, the hold buffers by class against release 2.1, power by class, the Vt share, the memory clock lead and what failed or went unchecked; runs/timing_study.rst the study that decided that no register stage was needed.

Status
------

Release 3.0 is the 1.2 GHz speed grade on the footprint of release 1.1, signed off on one layout (layout run 14) at 1.2 GHz and at 1.06 GHz. It is signed off as commit 8ca6a13: a plain ``make signoff`` on a clean checkout of that commit (a fresh clone with an empty build folder, 8 threads, beside a CI run on 4 threads for its first 55 minutes) built layout run 14 from the RTL with a final DEF and netlist identical to the working tree's and gave SIGNOFF PASS for demod_1200 and for demod (28 checks passed each, the record among them; lock, frozen, antenna, rebuilt, levels and faults had nothing to judge), with every own check passing and the final netlist proved equal to the RTL by the equivalence checker, in 90 minutes. ``signoff run --release`` with demod_1200.toml on the working tree's layout of run 14 gave SIGNOFF PASS (29 checks passed, the record within its bounds; 16 of 20 control mutants by the locked testbench alone, survivors 91, 92, 97 and 100); it was not run with demod.toml. The record was written by ``make signoff SIGNOFF_ARGS=--record`` in the working tree, which built layout run 14 from the RTL and gave SIGNOFF PASS for demod_1200 (28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge) and for demod (28 passed), with every own check passing and the final netlist proved equal to the RTL (runs/release_3_0.rst); it is committed in 8ca6a13. signoff/pending is empty.

Closed in release 3.0: the locked 1.2 GHz limits copied into the project; the timing study of release 2.2 at 833 ps by unit and path class and the trial placement with LVT as the base (runs/timing_study.rst, ``make timing-study``); the fix ``read_clear`` joined to the interface document, the RTL and the register port testbench, which CI sees fail on the register port of release 2.1; the supported clock ratio (4.315 to 4.885 core cycles a sample) and the schedule at both ends in the specification, with every pipeline count before and after; one setting ``GRADE`` for the constraints, the flow and both sign-off configurations; synthesis and layout at 833 ps with LVT as the base Vt and RVT kept out of every repair; the spares of the 2.1 mix in LVT; the clock tree for 833 ps with the memory lead kept; sign-off at both grades on the same layout with the power goal set before the run; the views with the SDC by mode and grade, read back; the locked ``reset_core`` case at both grades on the sources and on a copy without the reset of ``row_valid`` (``make reset-core-faults``), and the mutant runs of both grades catching that lost reset (mutant 102); the combiner unit test with neighbouring weights in different octaves; design review items S1 to S5 with their tests and runs; the records.

Open in release 3.0:

* No RTL cut was needed, so the plan's rules for register stages (design review S1 to S3) stand as rules whose tests run on an unchanged pipeline; no cut has exercised them.
* Hold at FF is met by 3.3 ps, and the scan class of hold buffers grew from 1,944 to 3,185 against release 2.1 (4,847 hold buffers in all against 3,413), with the LVT flops' shorter clock-to-output on direct scan links (runs/release_3_0.rst); the cause of each buffer was not traced path by path.
* The survivors 91, 92 and 100 of the mutant check stay (97 too in a ``--release`` run, which counts the locked bench alone).
* The power and IR figures rest on typical-only memory views and are estimates. DRC ran on a fifth of the die's windows and LVS traced metal to pins without extracting devices.
* runs/signoff.csv keeps the rows of release 2.2's configuration demod_read_clear, which the tree no longer holds; no check reads them.

Release 2.2
===========

Release 2.2 is release 2.1 with ``reg_rdata`` cleared while ``reg_ack`` is low, made in metal alone by rewiring three of those spares on the routed database of release 2.1, with every cell and its place kept. It drops in for 2.1, 2.0 and 1.1.

Results
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` in the working tree (release 2.1 rebuilt byte for byte as layout run 13 and signed off again) and ``make signoff-fix SIGNOFF_ARGS=--record`` after it (commit 6a8000c holds the record), which the plain ``make signoff`` on a clean checkout of commit 6a8000c rebuilt with the same final DEF, unless the row says otherwise. Release 2.2 meets every target of release 2.1 at its limits, on the fix's layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - ``reg_rdata`` while ``reg_ack`` is low
     - 0 in every ``clk_reg`` cycle, through each reset alone and in the first cycle after each
     - the patched register port testbench passes on the fix's RTL (26 accesses, 12 reset pulses) and fails on release 2.1's with 148 cycles; the locked testbench passes
   * - metal only
     - no cell added, removed, moved or resized; ports, pins, outline, placement, base layers and clock tree kept; nothing on V4 to M7
     - met: [frozen] 13 of 13, cells 0 / 0 / 0 / 0
   * - nets rerouted
     - at most the map's 8 and a margin of 4, set before the run
     - 8
   * - masks changed
     - as few as the fix allows, at M4 and below
     - M1, V1, M2, V2, M3, V3, M4, in 12.3 by 16.7 um (``make check-mask-layers``)
   * - spares
     - nearest first, then at M4 and below
     - 3 spares of island r09 (AND2, NOR2, OR2), 6 to 12 um from the pins they serve; 1,113 of 1,116 left
   * - router DRC in the changed box
     - no violation
     - 0, and no wire inside a clock net's rule spacing or open
   * - sign-off DRC on the changed windows
     - every window that the fix's wires touch
     - 2 of 4 in the release run's draw, the other 2 in the draw of seed 3 (``make fix-drc-draws``), all passing
   * - core clock, SS
     - 943 ps
     - met, setup slack +14.3 ps (func), as release 2.1
   * - hold at FF
     - no negative slack
     - met, +1.5 ps in both modes, as release 2.1
   * - read bank clock
     - unchanged
     - ``clk_reg`` at the read gate and the 32 flops equal to release 2.1 to 0.1 ps at SS, TT and FF
   * - power on the workload
     - at most 108.1 mW
     - 96.0 mW (estimate)
   * - static IR drop
     - at most 3% per rail
     - 1.56% (10.9 mV)
   * - drop-in for releases 2.1, 2.0 and 1.1
     - die, pins, supply pins, memory places of 1.1
     - equal (``make check-dropin`` on the fix's DEF)
   * - equivalence of the fix's netlist with the patched RTL
     - proved
     - proved by the equivalence checker (``make fix-equivalence``); the sign-off's equiv check against the fix's synthesis passed
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30 and 17 of 20 with the patched register port testbench, 16 of 20 by the locked testbench alone

runs/release_2_2.rst gives the map, the ECO stage, the changed masks, the DRC windows, timing at every corner in both modes, the worst paths through the changed nets and what was not checked.

.. image:: fix_read_clear.png

The picture shows the wiring that release 2.2 changed, drawn by ``make fix-picture ECO_NAME=read_clear`` from the GDS of both releases: an area of 18.3 by 22.7 um at x 84.4 um, y 37.9 um, with the metal of M1 to M4 that both share in pale colours, the metal and vias that the fix added in red and those it removed in blue, the three spares of island r09 in green at the lower right and the 33 cells whose pins moved (the read bank's AND2 column and the read gate) in black.

Status
------

Release 2.2 is the fix ``read_clear`` on release 2.1, signed off as commit 6a8000c: a plain ``make signoff`` on a clean checkout of that commit (a fresh clone with an empty build folder, 8 threads, alone on the machine) rebuilt layout run 13 byte for byte and gave SIGNOFF PASS for release 2.1 (28 checks passed, the record among them), then made the fix on it, whose final DEF was identical to the working tree's, and gave SIGNOFF PASS for the fix (29 checks passed, the frozen check and the record among them; lock, antenna, rebuilt, levels and faults had nothing to judge), in 53 minutes, with every own check passing on both layouts and both final netlists proved equal to their RTL by the equivalence checker. The record was written by ``make signoff SIGNOFF_ARGS=--record`` in the working tree, whose release part rebuilt layout run 13 byte for byte and passed, and by ``make signoff-fix SIGNOFF_ARGS=--record`` after the register port testbench's coverage build and the gate-enable check's source paths were mended, which gave SIGNOFF PASS for the fix (29 checks passed, the frozen check among them; antenna, rebuilt, levels and faults had nothing to judge), with every own check passing on the fix's layout, design and patched sources (runs/release_2_2.rst). The record is committed in 6a8000c. signoff/pending is empty.

Closed in release 2.2: the rule that ``reg_rdata`` reads 0 while ``reg_ack`` is low, as patches in eco/read_clear/ to the interface document, the register port testbench (written from the specification, apart from the RTL patch, and seen to fail on the RTL of release 2.1) and the register port; its synthesis and the logic difference against release 2.1 (32 registers and one gate enable); the map written from the routed database (eco/read_clear/map.tsv, ``make eco-map``); the ECO stage on the routed database of release 2.1 (``make eco-spares``: map by odb with dont_touch lifted only where the map needs it, the changed nets routed in a scratch session with every other net held and spliced in, the router's DRC check in the changed box), its checks on bad inputs (``make eco-faults``); the fix's sign-off configuration with the frozen table and goals set before the run; the own checks on the fix's layout, design and sources (``make fix-checks``), with the mask comparison, the spare check with the map and the spare table of the fix; the views of the fix; design review items M1 to M5 with their tests and runs; the records.

Open in release 2.2:

* The release run's draw of sign-off's DRC windows holds two of the four windows that the changed wires touch. The two east of x 97 um, around island r09, passed the sign-off's DRC in the draw of seed 3 (``make fix-drc-draws``), a run of its own outside ``make signoff``, and the router's DRC check covers the whole changed box in the ECO stage.
* The scratch route holds the clock nets' non-default spacing only within 5 um of the change, and its own violation count includes 137 markers between held wires there, none on a changed net. The splice checks the rule's spacing of every changed wire itself.
* ``signoff run --release`` on the fix's layout of the clean run gave SIGNOFF PASS (29 checks passed, the record within its bounds). It counts the locked testbench alone, which leaves survivor 97 beside 91, 92 and 100 (16 of 20). Those survivors and every open item of release 2.1 below on hold margin, channel distances, estimates, DRC sampling, LVS and Verilator runs hold for release 2.2. The item of release 2.1 that no metal-only fix had been tried is closed by this release.
* At commit 6a8000c the interface document in the tree described releases up to 2.1, and the rule of release 2.2 stood in the fix's patch to it and in the integration notes (Release 2.2). Release 3.0 closes this: the tree's interface document holds the rule.

Release 2.1
===========

Release 2.1 is the RTL of release 2.0 laid out again with 46 islands of spare cells, so that a later functional fix can be made in metal alone. It drops in for 2.0 and 1.1.

Results
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` in the working tree on layout run 13 (commit 451b4f4 holds its record), which the plain ``make signoff`` on clean checkouts of commits 451b4f4 and c3364ca rebuilt byte for byte, unless the row says otherwise. Release 2.1 meets every target of release 2.0, which the rows below give where a figure moved.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty
     - 943 ps
     - met, setup slack +14.3 ps (func)
   * - sample and register clocks
     - 4.069 ns, 10 ns
     - met
   * - hold at FF, 10 ps uncertainty
     - no negative slack
     - met, +1.5 ps in both modes
   * - scan at 100 MHz on every clock, ``scan_en`` timed
     - 10 ns, scan ports 50% outside
     - met, setup +2,988 ps (shift), hold +1.5 ps
   * - port budgets
     - from the mean clock arrival
     - met (sdc, slack and clocks checks)
   * - throughput and latencies
     - ``symbol_cycles`` at most 2048, 24 and 400 cycles
     - 2045; RTL assertions in every bench run
   * - power on the workload
     - goal at most 108.1 mW, as release 2.0
     - 96.0 mW (estimate)
   * - spare cells
     - about 1% of the standard-cell area of release 2.0 (13,288.9 um2), islands over the open rows and one in each memory channel
     - 46 islands (39 in open rows, 7 in channels), 1,116 cells, 122.3 um2 (0.92%); every open-row cell within 16.98 um of an island, channel cells within 41.55 um (``make check-spares``)
   * - drop-in for releases 2.0 and 1.1
     - die, pins, supply pins, memory places and orientations of 1.1
     - equal: 328 signal pins, 456 supply pin shapes, 12 memories (``make check-dropin``)
   * - instances
     - ceiling of 100,000 cells
     - 70,113 cells at synthesis, 78,353 placed with the clock trees, 3,413 hold buffers, the spares, repair buffers and taps
   * - outline
     - the outline of release 1.0
     - kept; 60.2% final with the spares
   * - SLVT share
     - at most 25%
     - 7.8% of the final cells, spares included (``make check-slvt``)
   * - static IR drop, each SRAM at 4 mW
     - at most 3% per rail
     - 1.56% (10.9 mV)
   * - scan
     - full scan, 12 chains
     - 19,266 flops with the 85 spare flops, core chains of 1,809 and 1,810, flushed by ``make check-scan``
   * - memory clock lead over the earliest driver at FF
     - at least 60 ps after the tree, 50 ps routed
     - 66.3 to 75.7 ps after the tree, 69.0 to 78.3 ps routed
   * - gate enables
     - every reset of a gated flop in its gate's enable
     - all 138 gates (``make check-gate-enables``)
   * - routing, DRC, LVS
     - clean
     - 0 router violations; DRC clean on the 99 of 494 windows checked; LVS clean as far as checked
   * - equivalence of the final netlist with the RTL
     - proved
     - proved by the equivalence checker (``make equivalence-final``); the sign-off's own check proved 57,272 of 59,168 compare points and ran the rest over 20,000 random cycles
   * - coverage
     - lines and branches at least 90%
     - lines 98.5%, branches 96.9%
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic
     - 30 of 30 and 17 of 20 with the register port testbench, 16 of 20 by the locked testbench alone

runs/spares.rst gives the spares' count, mix and its reasons, and coverage, and runs/release_2_1.rst the timing at every corner in both modes, the hold buffers by class against release 2.0, power and what was not checked. doc/integration.rst lists the islands and their mix.

Status
------

Release 2.1 is signed off as commit c3364ca: a plain ``make signoff`` on a clean checkout of that commit rebuilt layout run 13 from the RTL to the GDS, byte for byte, and gave SIGNOFF PASS (28 checks passed, the record among them; lock, frozen, antenna, rebuilt, levels and faults had nothing to judge) in 28 minutes on 8 threads, with 96.0 mW against the goal of 108.1 mW. Every own check passed on its layout (floorplan, utilization, four-state reset, scan shift through all 12 chains with the 85 spare flops, SLVT share, stack, drop-in, gate enables and spares), every hand-off view was read back, and the equivalence checker proved the final netlist equal to the RTL (runs/release_2_1.rst). Its record was written by ``make signoff SIGNOFF_ARGS=--record`` in the working tree on layout run 13 and committed in 451b4f4, whose own plain ``make signoff`` on a clean checkout passed the same way. Commit c3364ca adds to it the documents, the unit testbenches in the simulator and the spare check in CI, and drops an unused variable from the spare script. ``signoff run --release`` on the layout of 451b4f4 gave SIGNOFF PASS (28 checks passed, the record within its bounds, 16 of 20 control mutants by the locked testbench alone). ``signoff lock`` gives LOCK PASS in the working tree. signoff/pending is empty.

Closed in release 2.1: release 2.0 named by a commit whose plain ``make signoff`` passes, and every release named by commit; the spare islands by the plan (flow/spares.tcl, flow/spare_mix.tsv; runs/spares.rst), created after global placement, legalized and held, with the spare flops as tree sinks on the core chains; the spare check with its bad inputs (``make check-spares``, ``make check-spares-faults``); the scan shift, scan chain table, SLVT, utilization and gate-enable checks and the hold report counting spares by name; CI's flow and floorplan checks passing on the placed database with the spares in it; ``reg_rdata`` specified while ``reg_ack`` is low (doc/interface.rst, Register port) and tested at every edge of ``clk_reg`` by the register port testbench, which catches the former survivor 97 (``make regport``, ``make regport-faults``); the layout at the outline, pins, grid, memory branch and routing settings of release 2.0; drop-in, views and read-back; the island table in the integration notes; design review items T1 to T5 with their tests and runs; the records.

Open in release 2.1:

* Three mutants survive the sign-off's mutant check, within its bars: 91, 92 and 100, as in release 2.0. A run with ``--release`` counts the locked testbench alone, and there 97 survives too (16 of 20).
* Hold at FF is met by 1.5 ps, on a scan link between two gated banks without a hold cell (runs/release_2_1.rst). The hold buffers moved by class against release 2.0 (3,413 against 3,537: scan 1,944 against 2,233, other 531 against 407), and the cause of each shift was not traced path by path. Restitching the chains stays out, as T2 and T3 of the design review decided.
* The cells at the ends of the 84 um north channels lie up to 42 um from an island. One island a channel is the plan, and the figure is reported, not judged.
* The spare check reads the DEF, which does not carry dont_touch, so it does not check it. It judges a legalized DEF, because on the globally placed database cells still lie on the memories, so CI runs it after the CI flow's detailed placement (``make ci-spares``) and ``make signoff`` runs it on the final DEF.
* No metal-only fix was tried on the spares, so their reach is known by distance, not by a routed change.
* The power and IR figures rest on typical-only memory views and are estimates. DRC ran on a fifth of the die's windows and LVS traced metal to pins without extracting devices.
* The load-duty measurement of the power analysis and the toggle coverage run in Verilator directly, as the sign-off's bench does, and the simulator wrote the load duty's coverage without counts (tools/README.rst). The unit testbenches and the register port testbench run in the simulator. The items of release 2.0 below on gating and on the four-state reset check hold for release 2.1.

Release 2.0
===========

Release 2.0 is the function of release 1.1 with the clocks of idle memories and register banks gated, at the die, pins, supply pins and memory places of release 1.1, so that it drops in for 1.1.

Results
-------

Figures come from the plain ``make signoff`` on a clean checkout of commit 15357fd (layout run 12, identical to that of the run of commit 3d58c44 which wrote the record), unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty
     - 943 ps
     - met, setup slack +13.3 ps (func)
   * - sample clock
     - 4.069 ns
     - met
   * - register clock
     - 10 ns
     - met
   * - hold at FF, 10 ps uncertainty
     - no negative slack
     - met, +2.4 ps in both modes
   * - scan at 100 MHz on every clock, shift and capture, ``scan_en`` timed
     - 10 ns, scan ports 50% outside
     - met, setup +3,000 ps (shift), hold +2.4 ps
   * - port budgets (in 1.6 ns, err 330 ps, out 420 ps, reg 5 ns)
     - from the mean clock arrival
     - met (sdc, slack and clocks checks)
   * - throughput, ``symbol_cycles``
     - at most 2048
     - 2045
   * - latency, buffer read to port
     - at most 24 cycles
     - met, RTL assertion in every bench run
   * - latency, last FFT output to grid complete
     - at most 400 cycles
     - met, RTL assertion in every bench run
   * - power on the workload
     - goal at most 108.1 mW, 15% under the 127.2 mW of release 1.1
     - 96.4 mW, 24.2% under; 60.9 mW of it in the memories, 48.0 of that the specification's fixed 4 mW each (estimate)
   * - drop-in for release 1.1
     - die, pins (shape, layer, order), supply pins, memory places and orientations of 1.1
     - equal: 328 signal pins, 456 supply pin shapes, 12 memories (``make check-dropin``)
   * - instances
     - ceiling of 100,000 cells
     - 70,113 cells at synthesis, 77,424 placed with the clock trees, 3,537 hold buffers, repair buffers and taps
   * - outline
     - 4:3, 56% starting utilization at RTL freeze, die at most 47,096 um2
     - 250.614 x 187.920 um (47,095 um2), the outline of release 1.0; 56.22% for the synthesis that sized it, 54.89% for the netlist of release 2.0, 60.0% final
   * - SLVT share
     - at most 25%
     - 7.7% of the final cells (``make check-slvt``)
   * - static IR drop, each SRAM at 4 mW
     - at most 3% per rail
     - 1.59% (11.1 mV), fed at the M7 edge pins only
   * - stack
     - no shape on V7, M8, V8, M9
     - none (``make check-stack``)
   * - scan and clock gating
     - full scan, clock gates
     - 12 chains, 19,181 flops, flushed by ``make check-scan``; 138 clock gates: 12 strong gates on the memories, 111 on register banks and the 15 of release 1.0
   * - memory clock lead over the earliest driver at FF
     - at least 60 ps after the tree, 50 ps routed
     - 64.5 to 81.0 ps after the tree, 65.6 to 81.7 ps routed
   * - gate enables
     - every reset of a gated flop in its gate's enable
     - all 138 gates (``make check-gate-enables``)
   * - routing
     - no open, short or rule violation in the database
     - none; the router ends with 0 violations
   * - DRC
     - clean
     - clean on the windows checked (99 of 494), with the memories as black boxes
   * - LVS
     - clean
     - clean as far as checked: metal and vias traced to the cells' pins, no device extracted
   * - equivalence of the final netlist with the RTL
     - proved
     - proved by the equivalence checker (``make equivalence-final``: equivalent, registers free, ``scan_en`` at 0, the 12 memories compared at their pins); the sign-off's own check proved 57,228 of 59,119 compare points and ran the other 1,891 over 20,000 random cycles
   * - coverage of the RTL over the twelve bench runs
     - lines and branches at least 90%, toggles reported
     - lines 98.5%, branches 96.9%; toggles 96.0% or 35,655 of 37,149 bits (``make coverage-toggles`` in the CI run of commit 3d58c44)
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic
     - 30 of 30 and 16 of 20

Power and IR drop are estimates, because the memories have typical-only views and their power is the specification's 4 mW each. Those views charge the memory's clock energy on every edge, so most of the 23 mW that the memory gates save would not exist with a compiled memory that deselects while ``ce_in`` is low. runs/power_recovery.rst gives power by class and unit before and after, each memory's duty and the hold buffers by class.

The outline was fixed at RTL freeze by the first synthesis at ``WORD_BITS`` 14, and every release keeps it. The gates took out the hold multiplexers of the gated banks, so the netlist of release 2.0 fills 54.89% of that core at the start, under the 56% within 1% that the freeze synthesis met. The utilization check judges the freeze synthesis and prints the current figure.

Status
------

Release 2.0 is signed off as commit 15357fd: a plain ``make signoff`` on a clean checkout of that commit rebuilt layout run 12 from the RTL to the GDS in 35 minutes on 8 threads, byte for byte, and gave SIGNOFF PASS (28 checks passed, the record among them; lock, frozen, antenna, rebuilt, levels and faults had nothing to judge) with 96.4 mW against the goal of 108.1 mW, every own check passing, every view read back and the final netlist proved equal to the RTL (runs/release_2_0.rst). The record in runs/signoff.csv was written by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 3d58c44 and committed in 18454af. That commit, named for release 2.0 before, fails its own record check, because it still carries the figures of release 1.0. ``signoff run --release`` on the layout of 3d58c44 gave SIGNOFF PASS (29 checks passed). ``signoff lock`` gives LOCK PASS in the working tree. signoff/pending is empty.

Closed in release 2.0: the branch mask folded into the RTL, model, testbench, cases and documents; the power analysis of release 1.1 and the goal set from it (runs/power_analysis.rst); the memory clock trial with the gates in place (runs/memory_clock_gates.rst, design review item P2); the clock gates of the memories and of 111 register banks, each enable with its reset term (item P1) and checked by ``make check-gate-enables``; the unit testbenches brought up to the mask and to gated clocks, and the unit-level test of a ``BRANCH`` write in the cycle of an accepted start; the layout at the frozen outline with the pins of release 1.1 and the memory branch through the gates; the drop-in check; the final netlist proved equal to the RTL; the views and their read-back; the scan chain table; the records (runs/power_recovery.rst) and the sign-off with its power goal.

Open in release 2.0:

* Four mutants survive the sign-off's mutant check, within its bars. Survivors 92 and 100 are those of release 1.0 (doc/plan.rst, Verification). Survivor 91, the quotient's step counter without its reset, changes no port because the combiner's slot valid flag is reset anyway. Survivor 97, the read gate of the register port with its reset term stuck on, lets ``reg_rdata`` follow the register file's read data while ``reg_ack`` is low, which the locked testbench never looks at. Release 2.1 adds the register port testbench, which catches it on the same RTL.
* 3,537 hold buffers against 2,446 in release 1.0: the scan links between gated and free leaves need 2,233, and the memory outputs need more under the longer memory lead at SS (runs/power_recovery.rst). Restitching the chains by clock arrival was not tried.
* Nine banks of the FFT data path that hold in most cycles (296 flops) stay ungated, as the plan keeps the FFT's gating.
* The power and IR figures rest on typical-only memory views and are estimates; most of the memory saving is clock energy that a compiled memory with a deselect would not draw.
* DRC was run by the sign-off on a fifth of the die's windows, and LVS traced metal to pins without extracting devices.
* The four-state reset check does not see a gate that lacks its reset term; the gate-enable check and the bench do. The gate-enable check judges the block's resets, not other clears, which the bench and the equivalence checks cover.
* The unit testbenches and the load-duty measurement of the power analysis ran in Verilator directly, as the sign-off's bench does (tools/README.rst). The unit testbenches run in the simulator from release 2.1 on. The frame field unit test runs with a 1 ns core clock and 4.25, 4.75 and 5 ns sample clocks, not the block's own periods, and places only ``ENABLE`` at the boundary.

Release 1.1
===========

Release 1.1 adds the branch mask (register ``BRANCH``) to release 1.0 as an ECO on its routed database (layout run 8).

Results
-------

Figures come from ``make signoff`` on a clean checkout of commit c20d2e9 (layout run 8, the ECO on run 7), which also rebuilt release 1.0 identical to run 7, unless the row says otherwise. Targets that the ECO leaves as in release 1.0 (port budgets, latencies, outline) were checked again by the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - branch mask
     - ``BRANCH`` at 0x0A, masked sums, eight-frame hold-off, all-disabled rule (doc/interface.rst; doc/plan.rst, Branch mask)
     - six cases, each chained after a release 1.0 run, every carrier compared with the model; review cases E1 to E5 covered (doc/design_review.rst)
   * - release 1.0 behaviour at the reset value
     - every output, cycle for cycle
     - the twelve release 1.0 cases come out of the patched model byte for byte and pass on the patched RTL and on the ECO's netlist (bench and gate simulation)
   * - core clock, SS, 5% OCV, 3% setup uncertainty
     - 943 ps
     - met, setup slack +22.4 ps (func)
   * - hold at FF, 10 ps uncertainty
     - no negative slack
     - met, +4.2 ps in both modes
   * - scan
     - shift and capture at 100 MHz, full scan
     - met, setup +3,253 ps on ``scan_en``; 12 chains, 19,172 flops, flushed by the scan shift check
   * - size of the ECO, set from the synthesized difference
     - at most 1,213 cells added and 635 removed, none moved or resized, at most 3,309 nets rerouted
     - 1,104 added, 597 removed, 0 moved, 0 resized, 2,738 nets rerouted
   * - frozen layout
     - ports, pin shapes and order, outline, placement and clock tree of release 1.0
     - unchanged, but for the 597 removed cells and 68 added flops that the frozen table lists by name
   * - instances
     - ceiling of 100,000
     - 76,372 cells at synthesis of the patched RTL, 83,316 placed
   * - outline and utilization
     - as release 1.0
     - 250.614 x 187.920 um, 56.2% at the shared floorplan, 61.3% final
   * - SLVT share
     - at most 25%
     - 5.8%
   * - static IR drop, each SRAM at 4 mW
     - at most 3% per rail
     - 1.70% (11.9 mV)
   * - stack
     - no shape on V7, M8, V8, M9
     - none
   * - routing, DRC and LVS
     - clean
     - as for release 1.0: the router ends with 0 violations, DRC clean on 99 of 494 windows, LVS traced metal to pins
   * - power
     - estimate
     - 127.2 mW on the workload, 83.9 mW of it in the memories
   * - coverage of the patched RTL
     - lines and branches at least 90%, toggles reported
     - lines 98.4%, branches 97.0%; toggles 96.1% or 34,270 of 35,661 bits (``make coverage-toggles-branch-mask`` in the CI run of commit bb629a6)
   * - mutants of the patched RTL
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30 and 17 of 20

Status
------

Release 1.1 is signed off: ``make signoff`` on a clean checkout of commit c20d2e9 rebuilt release 1.0, found its netlist and DEF identical to those of layout run 7 and signed it off again, ran the ECO stage on it, and gave SIGNOFF PASS for release 1.1 (30 checks passed, the frozen check among them; antenna, rebuilt, levels and faults had nothing to judge). Every own check passed on the ECO's layout, and its views were read back. ``signoff run --release`` on the same layout also gave SIGNOFF PASS. signoff/pending is empty.

Closed in release 1.1: the branch mask's specification with the review cases E1 to E5, the model, RTL, testbench and case changes as patches that make applies to a copy (eco/branch_mask/ at commit c20d2e9), six cases chained onto release 1.0 bench runs, coverage and mutants of the patched RTL, the ECO stage (difference by function, cones copied into the routed database, new flops stitched into the scan chains, repair at SS and FF, fill and GDS; runs/eco_branch_mask.rst), its sign-off configuration with the frozen table and goals, its views and their read-back, and the sign-off of both releases in one run.

Open in release 1.1:

* The same three mutants survive on the patched RTL, and the open items of release 1.0 below hold for it too.
* A write to ``BRANCH`` in the very cycle of an accepted start is not tested at the ports, because no port shows in which cycle a start is accepted.
* The copied cones carry their own copy of the core reset's buffering (six cells), which reusing the release's proved-equal reset nets would save.
* The 68 new flops joined the core chains nearest to them, so the core chains now differ by up to 56 flops, and the longest sets the shift time.
* The unit testbenches and the hold report by class were not run on the patched design.
* A write to ``BRANCH`` in the very cycle of an accepted start is tested at the unit level in release 2.0 (tests/unit/branch_tb.sv), which also holds for the mask logic of 1.1.

Release 1.0
===========

Release 1.0 is the block's first release, laid out as layout run 7 on the base outline.

Results
-------

Figures come from ``make signoff`` on a clean checkout of commit 6905efa (layout run 7 in runs/runs.rst, release 1.0), unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty
     - 943 ps
     - met, setup slack +22.4 ps (func)
   * - sample clock
     - 4.069 ns
     - met
   * - register clock
     - 10 ns
     - met
   * - hold at FF, 10 ps uncertainty
     - no negative slack
     - met, +3.9 ps in both modes
   * - scan at 100 MHz on every clock, shift and capture, ``scan_en`` timed
     - 10 ns, scan ports 50% outside
     - met, setup +3,254 ps (on ``scan_en``), hold +3.9 ps
   * - port budgets (in 1.6 ns, err 330 ps, out 420 ps, reg 5 ns)
     - from the mean clock arrival
     - met (sdc, slack and clocks checks)
   * - throughput, ``symbol_cycles``
     - at most 2048
     - 2045
   * - latency, buffer read to port
     - at most 24 cycles
     - met, RTL assertion in every bench run; 20 cycles in tests/unit/combiner_unit.py
   * - latency, last FFT output to grid complete
     - at most 400 cycles
     - met, RTL assertion in every bench run
   * - instances
     - about 50,000 planned, with a ceiling of 100,000 cells in the limits
     - 75,705 cells at synthesis (``WORD_BITS`` 14), 82,809 placed in the final layout with the clock trees, 2,446 hold buffers, repair buffers and taps
   * - outline
     - 4:3, 56% starting utilization, die at most 47,096 um2
     - 250.614 x 187.920 um (47,095 um2), 56.2% at the floorplan, 61.1% final
   * - SLVT share
     - at most 25%
     - 5.7% of the final cells (``make check-slvt``)
   * - static IR drop, each SRAM at 4 mW
     - at most 3% per rail
     - 1.70% (11.9 mV), fed at the M7 edge pins only
   * - stack
     - no shape on V7, M8, V8, M9
     - none (``make check-stack``)
   * - scan and clock gating
     - full scan, clock gates
     - 12 chains, 19,104 flops, flushed by ``make check-scan``; 15 ICG gates, on the FFT delay registers and the input FIFO entries
   * - routing
     - no open, short or rule violation in the database
     - none; the router ends with 0 violations
   * - DRC
     - clean
     - clean on the windows checked: the sign-off ran the kit's deck on 99 of the die's 494 windows, a fifth of the die, with the memories as black boxes
   * - LVS
     - clean
     - clean as far as checked: the kit has no LVS deck, so the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, with the memories as black boxes
   * - power
     - estimate
     - 127.0 mW on the workload, 83.9 mW of it in the memories
   * - coverage of the RTL over the twelve bench runs
     - lines and branches at least 90%, toggles reported
     - lines 98.0% and branches 96.2% (the same sign-off run), toggles 95.6% or 33,913 of 35,469 bits (``make coverage-toggles`` in the CI run of commit 087a4a7)
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic
     - 30 of 30 and 17 of 20 (the same sign-off run)

The plan's figure of about 50,000 instances was an estimate made before the RTL. The first synthesis of the full RTL gave 83,707 cells at ``WORD_BITS`` 16 and 75,705 at 14, because the specified arithmetic is wider than the plan assumed: the exact quotient with its reciprocal, loop sums of up to 57 bits and an interpolator that handles all eight lanes of a row in one cycle (doc/plan.rst, Size and word length). The planned size was corrected to that measured figure. It stays under the limits' ceiling of 100,000 cells (75,632 without buffers and ties, by the sign-off's size check).

Power and IR drop are estimates, because the memories have typical-only views and their power is the specification's 4 mW each. Memory timing rests on the same views.

A bit of the RTL counts as toggled once it has both risen and fallen in some run. The simulator gives each bit a 0->1 point and a 1->0 point and merges the instances of a module, so a bit counts for all its instances together. Every register array of the RTL is counted. The testbench and the memory and cell models are left out, because they stand in for the bench, the macros and the kit's cells, whose pins are counted in the RTL that drives them. Parameters, int variables and function locals carry no toggle points. Toggles have no bar. The lowest modules are frame_tracker (44.3%), reg_file (74.6%), reg_port (77.6%) and framer (80.3%). The misses are mostly the second entry of the frame tracker's descriptor queue, which never toggles, and the bits of register fields, addresses and read data that no run sets, or sets and never clears. build/coverage/toggles.txt gives every module and build/coverage/untoggled.txt every bit that was missed.

Status
------

Release 1.0 is signed off: ``make signoff`` on a clean checkout of commit 6905efa rebuilt the layout from RTL to GDS and gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), its netlist and DEF were identical to those of layout run 7, and the project's own checks and the read-back of every view passed. ``signoff run --release`` on the same layout also gave SIGNOFF PASS.

Layout run 7 replaced run 6. Its hold repair was taken apart by class and now pads only real misses (2,446 hold buffers where run 6 had 5,283; runs/hold_repair.rst), and ``scan_en`` is timed in shift mode instead of being held there (runs/scan_enable.rst). ``make signoff`` builds the hand-off views from each signed-off layout and reads each of them back (runs/view_readback.rst).

Closed in release 1.0: the specification and interface, the bit-exact model, the full RTL, the testbench with twelve runs, mutants and coverage, the flow from synthesis to GDS with its own floorplan, power grid, scan, clock-tree and routing scripts, the hold repair, the hand-off views with their read-back and the scan chain list, the integration notes, and the sign-off in both modes at every corner.

Open in release 1.0:

* Three mutants survive the sign-off's mutant check, for the reasons given in doc/plan.rst (Verification). The pilot unit's testbench catches one of them (history reads on branches 1 to 3) by counting the reads. The catch of the lost reset of ``row_valid`` depends on one exact cycle of the frozen RTL's schedule.
* The memory timing, power and IR figures rest on typical-only views and are estimates, and the memories' GDS cells are the kit's empty placeholders.
* DRC was run by the sign-off on a fifth of the die's windows, and LVS traced metal to pins without extracting devices (Results above, and What the sign-off left out).
* 1,504 hold buffers stay on scan links, whose need is inherent at FF; restitching the chains by clock arrival after the tree was not tried.
* The timing ECO stage (``make eco``) had nothing to repair on release 1.0.

What the sign-off left out
==========================

The sign-off's notes name these limits of its checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 3.0, both grades
   * - equivalence of the final netlist with the RTL
     - 57,021 of 58,935 compare points proved, the other 1,914 (in the combiner) run over 20,000 random cycles, with ``scan_en`` at 0 only
     - 57,232 of 59,139 proved, the other 1,907 (in the combiner) run over 20,000 random cycles, with ``scan_en`` at 0 only
     - 57,228 of 59,119 proved, the other 1,891 (in the combiner) run over 20,000 random cycles, with ``scan_en`` at 0 only; the equivalence checker proves all of them (``make equivalence-final``), with ``scan_en`` at 0
     - compared with ``scan_en`` at 0, the scan outputs left out, and no compare point left to random cycles in its notes; the equivalence checker proves the final netlist (``make equivalence-final``)
   * - hold at FF
     - timed with the kit's one set of RC rules, so not at minimum RC
     - the same
     - the same
     - the same
   * - DRC
     - 270,498 markers in 15 rule classes that stock blocks also break, not judged; 99 of 494 windows checked
     - 270,932 markers in the same 15 classes, not judged; 99 of 494 windows
     - 270,790 markers in the same 15 classes, not judged; 99 of 494 windows
     - 271,100 markers in 14 such classes, not judged; 99 of 494 windows
   * - LVS
     - no device extracted, memories as black boxes
     - the same
     - the same
     - the same
   * - memories
     - timing, power and drop on typical-only views, so estimates
     - the same
     - the same
     - the same
   * - power
     - activity without cell delays, so no glitch power
     - the same
     - the same
     - the same
