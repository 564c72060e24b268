=============
Design review
=============

The block plan was reviewed before design work by reviewers who had no part in it and worked only from the statement of work and the plan. Each finding below came with a failing case. The plan was fixed as stated, and the fix is part of the block specification. A second review of the plan raised the cases S1 to S6, which were worked through against the specification in the same way. Every one held against the plan as it then stood. The branch mask of release 1.1 was reviewed in the same way before its specification was written, and raised the cases E1 to E5. The power recovery of release 2.0 by clock gating was reviewed in the same way and raised the cases P1 and P2. The tape-out base of release 2.1, its spare cells, was reviewed in the same way and raised the cases T1 to T5. Two of them took the restitching of the scan chains out of that release. The metal-only fix of release 2.2 was reviewed in the same way and raised the cases M1 to M5, all in how the fix is built and checked. No case was found in the changed behaviour. The speed grade of release 3.0 was reviewed in the same way and raised the cases listed under Review of the speed grade, as S1 to S5 of that review (apart from the plan review's S1 to S6). The hold recovery of release 3.1 was reviewed in the same way and raised the cases H1 to H5. The compact outline of release 4.0 was reviewed in the same way and raised the cases C1 to C5, at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The SDF delay lines add up to 2044 samples, so frame n leaves the FFT 4 samples into frame n + 1 and the prefix gap falls after carrier 0 of n + 1. A pilot at carrier 0 then rewrites history row 0 while the grid of n is read, and the stall margin drops from 290 to 15 cycles.
     - high
     - A 4-sample output delay that advances on valid makes the FFT latency exactly 2048 valid samples. The interpolator starts after the last history write.
     - RTL assertion on the FFT latency; runs ``workload`` and ``backpressure`` at the minimum prefix, with pilot phase 0 frames
   * - DR2
     - A loop error taken as Im(new - prediction) has no fixed sign, and a steady drift of 0.02 rad per symbol gives almost no error, so theta never moves.
     - high
     - The phase error is the sum of Im(O conj(R)) over pilots and branches, normalized by the sum of Re(O conj(R)). The timing error is the same sum weighted by the signed carrier index.
     - run ``ramps``
   * - DR3
     - After a core reset the history rows and delay lines are read before they are written, the loops integrate garbage, and in a four-state run theta and tau stay X.
     - high
     - The history is swept after reset, the first FFT output frame is discarded, and output and loop updates wait for two observations at every position.
     - run ``reset_core`` at both grades from registers at 0 (``make reset-core``), which fails on a copy whose ``row_valid`` lost its reset (``make reset-core-faults``); the four-state reset check from X, no X on a control output after reset (``make checks``); runs ``reset_core``, ``reset_sample``, ``reset_reg`` and ``workload`` at both grades from two random power-up states of every unit (``make power-up``), which fail on a copy whose output queue lost the reset of its pointers (``make power-up-faults``); run record Power-up state
   * - DR4
     - A lost or early start puts the pilot phase or the FFT framing out of step for good.
     - high
     - A frame is 512 valid samples after an accepted start. A start inside a frame is counted, and the frame is bad. The pilot phase is re-aligned when two frames agree on another phase.
     - runs ``framing`` and ``phase_start``
   * - DR5
     - A register write is forwarded into a core held in reset, and a sample reset alone replays consumed FIFO entries.
     - high
     - Every crossing is held in reset while either domain is. ``reg_ack`` is withheld while the core is in reset. A sample reset ends the open frame as bad.
     - runs ``reset_core``, ``reset_sample`` and ``reset_reg``
   * - DR6
     - Two of the seven FFT macros in the drawn south row have no channel in front of their pins.
     - high
     - Three MY, channel, R0 pairs and the stage 3 macro in MY facing the logic to its east.
     - floorplan check in CI; global route without overflow at the macro pins (layout run 6, run record Global route overflow)
   * - DR7
     - The macros' 50 ps hold holds at every corner, but a clock advance of 50 ps built at SS shrinks to about 28 ps at FF.
     - high
     - The advance is specified at FF as 50 ps plus the arrival spread and checked after the tree is built.
     - memory clock report after routing (57.1 to 68.0 ps ahead at FF, run record Memory clock branch); fast-corner hold of +5.0 ps in the sign-off run
   * - DR8
     - A legal full-scale input overflows after a W8 rotation, the time extrapolation reaches 2.5 times full scale, W has no output format and W = 0 has no quotient.
     - medium
     - Butterflies, rotations, extrapolation and quotient saturate. The quotient is 0 for W = 0. ``out_weight`` is shifted and saturated.
     - run ``full_scale``
   * - DR9
     - A write to the scaling field while a frame is in stage 1 gives that frame two scalings.
     - medium
     - Frame fields are latched at an accepted start and travel with the frame.
     - run ``registers``
   * - DR10
     - Carrier 256 is interpolated mostly from the grid point of carrier 255 at the opposite band edge.
     - medium
     - Carriers 256 and 257 take G(86), as carrier 511 takes G(170).
     - model self-test with a frequency-selective channel at carriers 255 to 258; every run compares carriers 255 to 258
   * - DR11
     - The plan counted 10,500 flip-flops where its own structures need about 15,000.
     - medium
     - The estimate is 15,000 flip-flops, and the die is sized from the first synthesis.
     - first synthesis report by unit; utilization check
   * - DR12
     - A 24-cycle latency from buffer read to port fails whenever ``out_ready`` drops.
     - medium
     - The latency is counted over cycles in which the output can advance.
     - RTL assertion, exercised by run ``backpressure``
   * - S1
     - With ``out_ready`` registered at the pin, the block cannot know whether the carrier in the output register was taken, so it either repeats or drops it.
     - high
     - ``out_ready`` enters the next state of ``out_valid`` directly. The output register is loaded only while ``out_valid`` is low.
     - run ``backpressure``; the testbench's output protocol check
   * - S2
     - A wrong pilot phase after reset writes data carriers into the history as pilots, and output starts after eight frames on a half-corrupt history.
     - high
     - A frame whose measured phase disagrees with its pilot phase is not output and does not update the loops. Every re-alignment restarts the warm-up.
     - run ``phase_start``; run ``framing`` (dropped start)
   * - S3
     - A sample reset in mid-frame stops the valid-driven FFT counters part way through a frame, so every later frame is paired wrongly.
     - high
     - The core side completes the open frame with zero samples and marks it bad.
     - run ``reset_sample``
   * - S4
     - Observations four frames apart, both de-rotated, measure the change of the residual phase, so a first-order loop leaves at least a fifth of a steady drift.
     - high
     - Each error is integrated into a drift per frame, and theta and tau advance by that drift every frame.
     - run ``ramps``
   * - S5
     - A change of the FFT scaling in traffic mixes observations of different scale in the time interpolation.
     - medium
     - Each observation keeps the scaling count of its frame and is shifted to the current frame's scale before use.
     - run ``registers`` (one more halving stage in mid-traffic)
   * - S6
     - After a bad frame the two observations of a phase are eight frames apart, but the plan's weights assume four.
     - medium
     - The weights use the actual spacing of the two observations.
     - run ``framing`` (bad frame on a time-varying channel)
   * - E1
     - Branches 0 to 2 at signal power S and branch 3 with interference of 100 S per carrier, ``BRANCH`` = 0x7. If the pilot phase sums still take branch 3, its noise (standard deviation about 656 S) swamps the 134 S margin of the true phase, about seven frames in ten are judged phase-mismatched and not output, and repeated equal offsets re-align and restart the warm-up.
     - high
     - ``P_q`` takes the mask too. With every branch disabled the frame is taken as phase-matched and the offset is left as it was.
     - cases ``branch_interference`` (branch 3 masked under interference, output continues, no re-alignment) and ``branch_off`` (every branch disabled, then enabled)
   * - E2
     - Branch 3 masked under interference until frame 99 and enabled again for frame 101. The grid of 101 extrapolates from history rows of frames 94 to 99, all written under interference, and the loop sums of 101 to 103 take ``R`` from 97 to 99, so the loops get up to 0.04 turn per frame of false drift.
     - high
     - A branch enabled again stays out of the loop-error and combining sums until eight good frames have written the history since its bit rose, by a hold-off count per branch in the pilot unit, which sends the effective mask down the descriptor.
     - case ``branch_return``, checked against the model frame by frame through the hold-off, with ``BRANCH.ACTIVE`` read in each frame; case ``branch_hold`` (all four branches held off at once, with a bad frame)
   * - E3
     - Frame N - 1 with 0xF and frame N with 0xE. The combiner loads N's record when it issues carrier 511 of N - 1, while the sums of carriers 509 to 511 are still in its pipeline, so they would take N's mask, and carrier 509 would have ``H_0 Y_0`` in ``Z`` but not its weight.
     - high
     - The mask is carried with each carrier to every sum of the combiner.
     - case ``branch_switch`` (mask changed between consecutive output frames, every carrier of both checked)
   * - E4
     - Release 1.0 has +3.9 ps of hold at FF. Incremental routing moves neighbouring wires and new sinks shift their leaf's clock arrival, so an unchanged endpoint can fall to about -3 ps, and a repair limited to the changed endpoints leaves it.
     - medium
     - After the ECO route the whole block is timed with extracted parasitics at SS and FF, every failing endpoint is repaired, and the nets that the repair changed are routed again.
     - the ECO's sign-off run (slack in both modes at SS, TT and FF: setup +22.4 ps, hold +4.2 ps)
   * - E5
     - Gating about eight 29-bit terms and replacing the whole fan-in cones of the changed accumulators, the register read select and the load selects adds about 600 to 900 cells and removes several hundred, about 1% of the block, not the 0.5% first counted.
     - medium
     - The size of the change and the ECO's goals are set from the copied cones, measured on the synthesized difference before the ECO is run.
     - the ECO's run record and its sign-off goals on cells added, removed and moved (the difference gave 1,103 cells to add and 577 to remove; the layout added 1,104 and removed 597, within 1,213 and 635)
   * - P1
     - The loop banks ``theta``, ``tau``, ``omega_theta``, ``omega_tau``, ``err_phase`` and ``err_timing`` load once a frame. Gated on their load enables alone, they take no clock edge during a core reset in mid-traffic and keep their old values, so the first output frame after the reset is rotated by the old ``omega_theta``.
     - high
     - The enable of a gated bank is the OR of every term that changes the bank, its domain's reset as its flops see it included.
     - runs ``reset_core`` and ``reset_reg,branch_reset`` and the other chained runs, every carrier compared with the model; four-state reset simulation, no X on a control output; ``make check-gate-enables`` on the RTL, which requires every reset of a flop behind a gate to force that gate's enable high, and fails on a drift gate without its reset term
   * - P2
     - The project's gate wrapper was an ICGx1. Behind the BUFx6f leaf of the memory branch it would put each memory's clock about 67 ps later at FF and use up the 57 to 68 ps of advance over its drivers.
     - high
     - A strong ICGx8DC is the leaf of the memory branch, with nothing after it, and the wrapper takes the drive as a parameter. The memory clock stage was tried with the gates in place before the gating was committed.
     - memory clock report at FF after the tree in trial 9m (62.2 to 74.6 ps ahead, run record Memory clock gates), and of layout run 12 after the tree (64.5 to 81.0 ps) and after routing (65.6 to 81.7 ps); hold at FF in its sign-off run (+2.4 ps)
   * - T1
     - Spares created after global placement are in the database that CI's flow check reads. A spare flop with its clock pin tied, or a spare clock gate, leaves D, SI, SE and ENA as unconstrained endpoints, so the flow check fails, and the floorplan check fails on every scan flop that is on no chain.
     - high
     - Spare flops take the core clock before the tree is built, so that each is a sink of the nearest free leaf, and are stitched into the chains with D tied. There is no spare clock gate. No check leaves a spare out.
     - CI's flow check (constraints, endpoints, memories, supplies) and ``make check-floorplan`` (74 items, 19,266 scan flops on chains, core chains of 1,809 and 1,810) on the globally placed database of layout run 13 with the spares in it; ``make check-spares`` (every spare flop's clock traced through buffers to ``clk_core``, each on a chain); the scan shift through all 12 chains with the 85 spare flops; sign-off's constrained and slack checks (run record Release 2.1)
   * - T2
     - Restitching each chain so that the clock arrives no later than at the flop before cannot hold while the flops behind one gate stay together, because gate groups overlap in arrival (217 to 259 ps against 214 to 259 ps at FF in the memory clock trial), and without grouping the sort interleaves hundreds of leaves.
     - high
     - The restitching is taken out of release 2.1. The chains stay stitched by location.
     - none: the chains of layout run 13 are those of the stitch by location, with the spare flops added in stripe order
   * - T3
     - Along a chain the arrival leads add up to the first flop's arrival less the last's, about 50 ps at FF, so of 1,800 links at most a few can lead by the 12 ps that a link without a hold cell needs. Restitching could at best remove the 729 scan-link buffers that gating added.
     - medium
     - As T2. The scan-link hold buffers stay as release 1.0's hold record judged them, and release 2.1 reports them by class against release 2.0.
     - the hold report by class of layout run 13 (scan class 1,944 against 2,233 in release 2.0, 29 of them on spare links; run record Release 2.1)
   * - T4
     - The north memories are 84 um tall and their pins face channels 12 to 16 um wide, and the FFT channels are 10 by 42 um. The channels hold the memories' drivers and capture flops, and a cell at the top of a north channel is about 80 um from the nearest island outside it, so a 20 um rule fails or skips the cells that a fix of the memory control would touch.
     - medium
     - A small island at mid-depth in each memory channel, and the coverage given for open rows and channels apart.
     - ``make check-spares`` on layout run 13: one island in the middle third of each of the 7 channels; open-row cells at most 16.98 um from an island, channel cells at most 41.55 um (run record Spare cells)
   * - T5
     - The library has no 2-to-1 multiplexer, the flow bars the fractional drives of AOI, OAI, NAND, NOR, XOR and XNOR, and a spare flop spliced in later needs hold cells on its links.
     - medium
     - An AO22 with an inverter stands in for a multiplexer, the mix lists only drives that the flow allows, and each island carries hold cells (two in the open rows, one in a channel).
     - ``make check-spares`` on layout run 13: every master against the flow's don't-use list, none SLVT, no clock gate, the mix of each island against flow/spare_mix.tsv
   * - M1
     - The 32 AND2 cells of the read bank sit at x 87 to 93 um, y 46 to 58 um, and the bank's gated clock runs 36 M4 segments and an M5 spine at x 89.7 um across them. An incremental route of the moved pins rips up neighbours and clock trunks, which FIXED wires and dont_touch do not stop, so the spine can move, M5 and V4 change, the bank's clock arrival shifts, and a ``layers`` list written after the run would drop M5.
     - high
     - The changed nets are routed in a scratch session from the DEF, with every other net held as special wiring, and their wiring is spliced into the patched database. The [frozen] ``layers`` list is fixed before the run at V4 to M7.
     - the fix's sign-off run: [frozen] with placement, base layers, clock tree and the layers V4 to M7 kept, 8 nets rerouted (the map's 8), no cell added, removed, moved or resized; clk_reg at the read gate and the read bank equal to release 2.1's at SS, TT and FF (``make fix-clock-report``, run record Release 2.2)
   * - M2
     - The spare script sets dont_touch on every combinational spare and on each island's tie nets. The map's first edit, an input of a spare AND2 moved from its tie net to the register reset net, reconnects a pin of a dont_touch cell, which stops the script. A blanket unset would free every other spare too.
     - medium
     - The map step clears dont_touch only on the mapped spares and the tie nets that they leave, and sets it again after the edit.
     - the map step's log (dont_touch lifted and set again on 3 spares and 1 tie net; it stops if a mapped combinational spare has no dont_touch); ``make check-spares`` with the map on the fix's DEF (the 3 mapped spares on their listed nets, every other spare tied and open, an unlisted used spare a failure, seen on a bad DEF)
   * - M3
     - Sign-off's DRC samples about a fifth of the 10 um windows. The fix's wires lie in 4 to 6 windows, so on average about one of them is checked, and SIGNOFF PASS says little about the only new geometry.
     - medium
     - The ECO stage fails unless the scratch route ends with no violation on the changed nets and the router's DRC check of the spliced database finds none in the box of the changed nets. The record gives which changed windows sign-off checked.
     - the splice step (router DRC check: 0 violations in 86.4 to 100.7 um by 39.9 to 58.6 um; no changed wire inside a clock net's non-default spacing; no open), seen to fail on a wire shorted to the read bank's clock and on one beside a clock net (``make eco-faults``); ``make fix-drc-windows`` (2 of the 4 windows that the changed wires touch were in the release run's draw) and ``make fix-drc-draws`` (the other 2 passed the sign-off's DRC in the draw of seed 3, run record Release 2.2)
   * - M4
     - ``make signoff`` passed only a variant's final netlist and GDS to the own checks. The drop-in and spare checks read the base DEF, the reset and gate-enable checks the unpatched description, and the final equivalence proved the base netlist against the unpatched RTL, so a map that left a spare's output on an unlisted net would pass every own check.
     - medium
     - The fix's own checks run on the fix's results, design description and patched sources, and the final equivalence proves the fix's netlist against the patched RTL from the fix's synthesis. Each check says which layout and sources it read.
     - ``make signoff`` on a clean checkout: ``make fix-checks`` with every check naming the fix's files; the equivalence checker proving the fix's final netlist equal to the patched RTL; the mask comparison (only M1 to M4 and V1 to V3 changed, no cell or instance)
   * - M5
     - The spare islands' table counts spares by name and never looks at connections, and ``make signoff`` rewrites it from the base DEF, so after the fix it still lists the used spares as free, and a hand edit is overwritten by the next release run.
     - medium
     - The table marks a spare as used when its output drives a net, and the fix's run writes its own table from the fix's final DEF.
     - doc/spare_islands_read_clear.rst, written by ``make fix-spare-table`` in the fix's run (3 used, all in island r09); doc/spare_islands.rst, written from release 2.1's DEF, with none used

Review of the speed grade
=========================

The plan for release 3.0 (1.2 GHz on the footprint of release 1.1) allowed register stages in the long cones. Its review raised five cases, and the plan was fixed as stated before the RTL was touched. Release 3.0 then needed no register stage at all (run record Timing study), so S1 to S3 stand as rules that no change broke, each with the test that would see a change that did.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The plan took added FFT stages out of the 4-sample output delay. FFT pipeline registers advance every cycle with their valid bit and the output delay shifts only on valid, so one more register leaves the latency at 2048 samples and adds a cycle; cutting the output delay to 3 words then gives 2047 samples, pairs each branch with the next one's sample and moves the first sample of frame n + 1 into frame n, which the 2048 assertion, counting stage 9 valids, can't see.
     - high
     - The output delay stays at 4 samples. An added FFT register changes only the FFT's cycle count and ``T``, which the specification gives before and after.
     - no FFT register added: ``PIPELINE_CYCLES`` 29 and the output delay of 4 as in release 2.2 (specification, Schedule and latencies); the FFT unit testbench against the model with bubbles (0 to 80%), back-to-back samples (run ``full_rate``) and gaps; the locked bench at 0.833 and 0.943 ns, every carrier against the model (sign-off of both grades, run record Release 3.0)
   * - S2
     - A register after a delay-line read lands in the butterfly that closes the stage's single-delay-feedback loop, so sample v reads the line before v - 1's write and pairs with v - 5 whenever the four branches issue back to back; a third sample of read-ahead in stages 1 to 3 collides with the write-back in the same single-port bank.
     - high
     - The feedback loop and the stage 1 to 3 read path take no register. Their endpoints close by sizing and Vt.
     - no register added; the timing study's SDF feedback class (83 endpoints of release 2.2 at -82.6 ps worst) meets 833 ps in layout run 14 (run record Release 3.0, timing study of the layout); the FFT unit testbench as for S1
   * - S3
     - The combiner has no spare cycle between its hand-offs: a register in the quotient's product add scales q(k) by 2^(e(k) - e(k+1)). A carrier leaves 19 to 20 cycles after its buffer read against the 24-cycle assertion, so four cuts on that path would use all the room.
     - medium
     - A register between the buffer read and the port moves every later strobe and the fields that travel with the carrier, and at most four fit; weight-path registers go ahead of the buffer read. The specification gives the count before and after.
     - no register added (20 cycles from the read to ``out_valid`` before and after, specification); the combiner unit testbench's octave set, where 538 neighbouring carrier pairs have weights in different octaves, against the model; the 24-cycle RTL assertion in every bench run of both grades
   * - S4
     - The plan allowed a memory to move for a read path. The drop-in check compares all 12 memories' places and orientations with release 1.1, so any move fails it and shifts halos and the spare grid.
     - medium
     - Every memory keeps its place and orientation of release 1.1.
     - ``make check-dropin`` on the final DEF of layout run 14 (run record Release 3.0)
   * - S5
     - The model and case generator hold the grid's last history read as the 238th core edge, where ``reset_core`` puts the one-cycle core reset that alone catches a lost reset of ``row_valid``. An added pipeline stage moves that read, the reset lands early, the bench passes and the mutant survives unseen.
     - medium
     - The specification gives the count of release 3.0, the model takes it, and a new case puts the reset at a new edge; the locked ``reset_core`` stays and passes.
     - no stage added, so the count stays 238 at both grades (specification) and no new case is needed; ``make reset-core`` runs the locked ``reset_core`` at 0.833 and 0.943 ns on the sources (pass) and ``make reset-core-faults`` on a copy whose ``row_valid`` lost its reset (2,048 data mismatches at each grade, in CI); the mutant runs of both grades (run record Release 3.0)

Review of hold recovery
=======================

The plan for release 3.1 lays out the RTL of release 3.0 again with the scan chains stitched by clock leaf after the tree, to remove most of the hold buffers on scan links. Its review raised five cases, and the plan was fixed as stated before the layout run. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The hold report put a buffer in the class of the path with the least slack through it. A buffer after one flop that feeds another flop's D and a scan link's SI counts as scan, and as functional once the chain moves, and a chain that starts near the north edge can move hold onto a ``scan_in`` path. A limit on each functional class at release 3.0's count then fails with no functional change.
     - medium
     - A buffer counts as functional when any functional endpoint lies behind it, and a path from ``scan_in`` counts as scan. The functional classes are judged together, within 5% of release 3.0 recounted by that rule.
     - ``make hold-report`` on layout run 14 and on layout run 15 with the same rule (run record Hold recovery)
   * - H2
     - A random-start run that failed would change the RTL after the study on layout run 14, and every comparison with release 3.0 would compare layouts of different RTL.
     - medium
     - The random-start runs come first. An RTL change would be laid out once with the stitch of release 3.0 as a reference run for every baseline.
     - ``make power-up`` at both grades before the layout run, which passed on the sources, so no RTL change and no reference run (run record Power-up state)
   * - H3
     - With the flops of one leaf kept together, a chain's length, its equal share of the 85 spare flops and the leaf rule can't all hold, because each open-row island's two spare flops sit on one leaf.
     - low
     - The per-chain share of spares is dropped. A spare joins the chain of its leaf, the lengths stay, and the scan chain table gives the counts.
     - the spare check and the scan shift check on layout run 15, the chain lengths in the floorplan check (``make check-floorplan``, and its bad input in CI), and the scan chain table
   * - H4
     - The plan asked for one hold cell where a series of BUFx2 does the job, but the repair after the tree takes its cells from the one list that serves every repair and synthesis.
     - low
     - The hold report gives buffers by master and the ends that carry more than one. A series that one hold cell could replace is traced to the repair's settings. The cell list is not narrowed.
     - the hold report by master and by end on layout run 15 (run record Hold recovery)
   * - H5
     - The plan said that links between leaves would capture no later than they launch. Along a chain the skews add up to the last flop's arrival less the first's, so about half of the links between leaves capture later whatever the order.
     - low
     - The claim is removed. The later-clocked leaf is taken first only to break ties, and the result is judged by the buffer count.
     - the link classes of layout run 14 and of the leaf order computed on it (``make scan-links``), and the hold report on layout run 15

Review of the compact outline
=============================

The plan for release 4.0 lays out the RTL of release 3.1 on a 4:3 die of at most 90% of the base outline's area. The reviewer rebuilt the spare island rule as a small model, checked the pins on every edge, the memories' M4 pins on the compact core, the placed utilization against the floorplan check's 70% and the global placement density. Five cases were raised, and the plan was fixed as stated before the first compact run. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A core of 174.0 um is 80.56 eight-row groups, off the rule that keeps the memories' M4 pins on tracks. The die script rounded the group count to the nearest, 81, and wrote 239.058 x 179.280 um (42,858 um2), over the goal of 42,386 um2 in both compact configurations.
     - high
     - The die script takes the tallest die of whole groups within the area goal, rounding the count down: 236.196 x 177.120 um (41,835 um2). The utilizations are 63.4% at the start and 67.7% at sign-off (layout run 16).
     - the compact floorplan check (die, whole groups, one group more over the goal) with its bad inputs (``make check-floorplan-faults``), and the die goal of both compact sign-off runs
   * - C2
     - At 177.12 um the widest die within 0.5% of 4:3 is 237.330 um (ratio 1.33994). The placed-database check held the ratio within 0.005 of 4/3 and failed it, while the utilization check allowed 1%, so a die could pass one check and fail the other.
     - medium
     - Both checks hold the ratio within 0.005 of 4/3, and the die is taken at 4:3 on the site grid (ratio 1.3335).
     - both floorplan checks on the compact layout, each seen to fail on a die of 237.330 x 177.120 um (``make check-floorplan-faults``)
   * - C3
     - Release 3.1's chain lengths include its 85 spare flops. If the island rule gave fewer islands on the compact core, fixed chain lengths would fail the chain check and the plan's chain target.
     - medium
     - A chain's length is its clock's functional flops plus the outline's spare flops, balanced as in release 3.1, and the floorplan check holds each outline to its own list. On the compact core the rule gives 39 open-row and 7 channel islands, so the lengths equal the base outline's.
     - the chain-length item of the floorplan check for each outline, the scan shift check and the scan chain table of each outline (doc/scan_chains_compact.rst)
   * - C4
     - A track count with the 20% reserve accepted about 8.5 um for bank B's channel, while runs 4 and 6b overflowed at 12 um and runs 14b to 15i at the corners of the 16 um channel. The plan allowed no trial and no region adjustment, so "no overflow" had no way to be met.
     - medium
     - Each channel's width is derived and then tried by a global route of the floorplan, the bank B corners are read on the congestion map, and a region adjustment that remains keeps a written reason.
     - compact layout runs 16a (with the base outline's adjustments) and 16b (without), both with no overflow, with the router's tightest area and the congestion map at bank B's corners (run record Compact outline); no region adjustment remains
   * - C5
     - The plan derived a denser grid for the higher current density. The centre drop of an edge-fed mesh of fixed pitch does not depend on the die's size at the same current, while a denser M6 and M7 mesh takes tracks that the buses across the memories need.
     - low
     - The pitch of 2.176 um is kept, the drop is measured on the first compact run, and the pitch changes only if the drop calls for it.
     - the IR drop of the first compact run (1.43% on VDD, run 16a) and of both compact sign-off runs

