# Guinet-DEMOD

`demod` is the four-branch OFDM diversity demodulator of the broadband troposcatter modem. Four diversity branches (two antennas on two frequencies) arrive at 245.76 Msample/s, are interleaved into one shared 512-point radix-2^3 SDF FFT, stripped of their scattered pilots, interpolated in time and frequency into a channel estimate, and combined by maximal-ratio weights with common phase and timing drift removed. A branch mask (register `BRANCH`) lets software take a diversity branch out of service without a core reset. One combined carrier leaves every four cycles of the core clock, which runs at 1.2 GHz or at 1.06 GHz, the block's two speed grades. The block is one flat hard block on ASAP7 with the metal stack cut to M7, with twelve SRAM macros.

The block comes in two outlines from one RTL and one netlist. The base outline (releases 1.0 to 3.1) is a die of 250.614 x 187.920 um, and the compact outline (release 4.0) is a 4:3 die of 236.196 x 177.120 um (41,835 um2, 88.8% of the base die), which is not a drop-in for the base.

![layout](doc/layout_compact.png)

The picture shows the final placement of release 4.0 on the compact outline (layout run 16), drawn by `make layout-picture OUTLINE=compact`, with the memories by function, the standard cells coloured by unit, the spare islands in black and the pins by edge. doc/layout.png shows release 3.1 on the base outline (layout run 15).

## Targets and results

Base figures come from the record of release 3.1 (layout run 15, commit aad3adc, runs/release_3_1.rst), which a plain `make signoff` on a clean checkout of that commit rebuilt. Compact figures come from the record of release 4.0 (layout run 16, commit 64e4b0c, runs/compact_outline.rst), written by `make signoff-outline OUTLINE=compact SIGNOFF_ARGS=--record` in the working tree. Limits are those of release 4.0. Release 3.1 was signed off against the limits of release 3.0 and the hold recovery plan (doc/release_notes.rst, Release 3.1), and it meets these too, apart from the die.

| Target | Limit | 3.1 base, 1.2 GHz | 3.1 base, 1.06 GHz | 4.0 compact, 1.2 GHz | 4.0 compact, 1.06 GHz |
|---|---|---|---|---|---|
| die | 4:3 (ratio within 0.005), at most 42,386 um2 | 250.614 x 187.920 um (47,095 um2) | same layout | 236.196 x 177.120 um (41,835 um2), ratio 1.3335 | same layout |
| SIGNOFF PASS | at each grade | 28 passed (demod_1200) | 28 passed (demod) | 28 passed (demod_compact_1200) | 28 passed (demod_compact) |
| setup at SS | at least +10 ps at 833 ps, 943 ps met | +17.4 ps (func) | +124.1 ps (func) | +15.1 ps (func) | +121.8 ps (func) |
| hold at FF, both modes | at least +3.0 ps | +3.8 ps func, +3.4 ps shift (worst at any corner +3.2 ps, TT shift) | the same | +3.7 ps func, +3.7 ps shift (worst at any corner, FF) | the same |
| power on the workload | at most 100.2 mW at 1.2 GHz | 100.1 mW (estimate) | 98.1 mW (estimate) | 100.14 mW (estimate) | 98.1 mW (estimate) |
| static IR drop | at most 3% per rail | 1.84% (12.86 mV) | 1.75% (12.22 mV) | 1.55% (10.8 mV) | 1.50% (10.5 mV) |
| SLVT share | at most 25% | 11.6% (`make check-slvt`) | same layout | 13.2% (`make check-slvt`) | same layout |
| standard-cell area | at most 13,350 um2 | 13,303.3 um2 | same layout | 13,300.3 um2 | same layout |
| hold buffers, all / on scan links | at most 2,200 / at most 400 | 1,985 / 265 (`make hold-report`) | same layout | 2,025 / 238 (`make hold-report`) | same layout |
| routed wire length | at most 419,686 um | 419,686 um (sign-off) | same layout | 419,556 um (sign-off) | same layout |
| global route overflow | none | none | same layout | none | same layout |
| memory clock lead at FF | at least 60 ps after the tree, 50 ps routed | 66.2 to 76.0 ps after the tree, 68.4 to 81.6 ps routed | same layout | 66.7 to 80.4 ps after the tree, 69.5 to 82.4 ps routed | same layout |
| scan chains | 12 chains, flushed | 1,810 x 5, 1,809 x 5, 1,094, 77, flushed (`make check-scan`) | same layout | 1,810 x 5, 1,809 x 5, 1,094, 77, flushed (`make check-scan`) | same layout |
| pins | every signal pin on its edge and in its order of release 1.1 | equal to release 1.1 (`make check-dropin`) | same layout | edges, layers and order of release 1.1 (`make check-pin-order`) | same layout |
| equivalence of the final netlist with the RTL | proved | proved (`make equivalence-final`) | same netlist | proved (`make equivalence-final`) | same netlist |

## Releases

| Version | Commit | Verdict | Date |
|---|---|---|---|
| 1.0 | 6905efa | SIGNOFF PASS on layout run 7 (doc/release_notes.rst, runs/release.rst) | 2026-12-20 |
| 1.1 | c20d2e9 | SIGNOFF PASS for the branch mask ECO, layout run 8 (doc/release_notes.rst, runs/eco_branch_mask.rst) | 2026-12-21 |
| 2.0 | 15357fd | SIGNOFF PASS with clock gating, layout run 12 (doc/release_notes.rst, runs/release_2_0.rst) | 2026-12-21 |
| 2.1 | c3364ca | SIGNOFF PASS with the spare islands, layout run 13 (doc/release_notes.rst, runs/release_2_1.rst) | 2026-12-21 |
| 2.2 | 6a8000c | SIGNOFF PASS for the metal-only fix `read_clear`, run 13f (doc/release_notes.rst, runs/release_2_2.rst) | 2026-12-21 |
| 3.0 | 8ca6a13 | SIGNOFF PASS at 1.2 GHz and 1.06 GHz, layout run 14 (doc/release_notes.rst, runs/release_3_0.rst) | 2026-12-22 |
| 3.1 | aad3adc | SIGNOFF PASS at 1.2 GHz and 1.06 GHz, layout run 15 (doc/release_notes.rst, runs/release_3_1.rst) | 2026-12-22 |
| 4.0 | 64e4b0c | SIGNOFF PASS at 1.2 GHz and 1.06 GHz on the compact outline, layout run 16, beside release 3.1 on the base outline in the same `make signoff` (runs/compact_outline.rst) | 2026-12-22 |

Each release is rebuilt from its commit: `git checkout 6905efa` (1.0), `c20d2e9` (1.1), `15357fd` (2.0), `c3364ca` (2.1), `6a8000c` (2.2), `8ca6a13` (3.0), `aad3adc` (3.1) or `64e4b0c` (4.0, which builds 3.1 too), then `make signoff`.

## Status

Release 4.1 is in work and not signed off. Its RTL mends four faults of release 4.0: a frame whose FFT output follows within a few cycles now leaves the frame before decided, updated and given its grid from its own fields, sums and history rows (cases `close_frames`, `close_loops`, `short_prefix`, `short_warmup`, `make frames`); no crossing completes a handshake after the reset of either side has begun (`make regport`, `make reset-pulse`); the framer's assertion `four_branches` no longer looks back across a reset; and `scan_en` is timed for hold against every clock that it reaches (`make check-scan-enable`). Each test fails on the sources or constraints before its mend (`make frames-faults`, `make regport-faults`, `make reset-pulse-faults`, `make check-scan-enable-faults`). Both outlines were laid out again as runs 17 (base) and 18 (compact) on commit b51e8c1, routed without overflow and with both final netlists proved equal to the RTL, but their sign-off runs were stopped before their verdicts (runs/release_4_1.rst). These items of release 4.1 are open:

- SIGNOFF PASS for runs 17 and 18 at both grades, and with it power, IR drop, hold, wire and the record of both layouts.
- The base outline's power goal of 100.2 mW at 1.2 GHz: trial 17d read 100.7 mW, with 996 clock tree leaves, before the tree's leaf clusters were set (run 17 has 809).
- Setup on run 18 is +4.2 ps at the flow's timer, against a target of +10 ps at sign-off.
- Standard-cell area is 13,377.1 um2 (run 17) and 13,391.1 um2 (run 18), over the target of 13,350 um2; the mend adds 43 um2 in the pilot unit.
- The hand-off views and integration tables of runs 17 and 18 are not written; the committed tables are those of releases 3.1 and 4.0.
- The compact run's scan shift check ran in the base run's work folder and failed there, and was not run again.

The metal-only fix of release 2.2 is no longer needed by the layout, so `ci-fix` has left CI. It and the fix's `eco-*` and `fix-*` targets run at commit 24d7107 (and `make signoff-fix` at release 2.2's commit 6a8000c).

The signed-off releases stay 4.0 and 3.1, whose RTL has the four faults above:

Release 4.0 on the compact outline is signed off as commit 64e4b0c: a plain `make signoff` on a clean checkout of that commit (8 threads, 83 minutes) built both outlines from the RTL and gave SIGNOFF PASS for demod_compact_1200, demod_compact, demod_1200 and demod (28 checks passed each, the record among them), with every own check passing on both layouts and both final netlists proved equal to the RTL, and `signoff run --release` passed at both grades on the compact layout (29 checks passed each); the base outline's final DEF is release 3.1's (md5 93e332bb), so release 3.1 stays signed off as commit aad3adc (runs/compact_outline.rst). signoff/pending is empty. Closed in release 4.0: the compact limits in the lock and both compact configurations; the outline as one setting; the compact floorplan derived in the specification with its trial runs (design review C1 to C5); the floorplan, utilization and pin order checks for each outline with their bad inputs; the views of each outline, read back; CI through global placement for both outlines; this short README with the history in doc/release_notes.rst. These items stay open:

- Hold is met by 3.2 ps at its worst corner (TT, shift) on the base outline and by 3.7 ps (FF) on the compact one.
- 39 ends on `in_data` carry two HB1xp67, which no step merges into one HB2xp67.
- Mutants 91, 92 and 100 survive, and 97 too in a `--release` run.
- Power on the compact outline at 1.2 GHz is 100.14 mW against the goal of 100.2 mW, and its routed wire 419,556 um against 419,686 um, both met by small margins.
- The compact outline's rows are 67.7% full, so a later change that adds logic has less room there than on the base outline.
- Power, IR drop and memory timing are estimates on typical-only memory views.
- DRC runs on 99 of 494 windows, and LVS traces metal to pins without extracting devices.

## Build and test

The test command is `bash .ci/run`, which runs `make -j3 ci` in three streams of 4 threads: the sign-off command's function checks at 1.2 GHz in one, the same at 1.06 GHz in the second, and in the third the flow of each outline through global placement with its checks (the floorplan and utilization checks on bad dies, the drop-in check on the base outline and the pin order on the compact one, the spare check), the early sign-off and the equivalence of the placed netlist with the RTL, then the gate-enable check, the unit and register port testbenches, the locked `reset_core` case and the power-up runs, several of them also on bad inputs. It leaves out the layout after placement, gate simulation and the final equivalence, which `make signoff` runs. It also runs the cases of closely following frames, the reset pulses and the scan enable check, each with its bad input. It passed in 15 minutes (893 s) on a clean checkout of commit 92b0178, alone on the machine.

The flow builds the speed grade that the make variable `GRADE` names (1200, the default, or 1060), and each layout is signed off at both grades. `make signoff` builds both outlines. The make variable `OUTLINE` (base, the default, or compact) selects the outline for every flow target, and `OUTLINE=compact` puts its results under build/flow/compact/.

| Target | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform with M8, M9, V7 and V8 removed |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow stage by stage |
| `make eco` | scripted repair on the routed database |
| `make views` | GDS, abstract LEF, Liberty and SPEF per corner, netlist and SDC by mode and grade |
| `make readback`, `make readback-faults` | each hand-off view read back in a session of its own and the scan chains traced, and each read-back on its bad input |
| `make hold-report` | the hold buffers of the routed database by endpoint class, master and scan link class (`HOLD_RESULTS` for another layout) |
| `make scan-links`, `make wire-length` | every scan link of a routed layout by class with its skew and cells at FF (`LINKS_ORDER=1` adds the leaf order), and the routed wire of signal, SI and scan link nets |
| `make power-up`, `make power-up-faults`, `make power-up-trace` | the locked testbench from random registers and memory words, the same on a copy that lost a needed reset, and the four-state run from X traced by output group |
| `make equivalence-final` | the final netlist proved equal to the RTL |
| `make signoff` | both outlines, each built from the RTL to GDS with its views, signed off at 1.2 GHz and at 1.06 GHz, with the own checks, hold report, read-back and final equivalence |
| `make signoff-outline OUTLINE=...` | the same for one outline (base: signoff/demod_1200.toml and signoff/demod.toml; compact: signoff/demod_compact_1200.toml and signoff/demod_compact.toml) |
| `make signoff-fix SIGNOFF_FIX=NAME` | a metal-only fix on the release layout with its own sign-off configuration signoff/demod_NAME.toml and checks (release 2.2's `read_clear` is built at its commit) |
| `make timing-study`, `make timing-study-faults` | every failing `clk_core` endpoint of a routed layout at SS under the constraints of `GRADE`, by unit and path class, and the grouping on two bad inputs |
| `make reset-core`, `make reset-core-faults` | the locked `reset_core` case at 0.833 and 0.943 ns on the sources, and on a copy whose `row_valid` lost its reset, which it must fail at both |
| `make eco-spares ECO_NAME=NAME` | a metal-only fix on the routed database, with the changed nets routed and spliced in and the GDS of the variant NAME |
| `make eco-map`, `make eco-map-check` | the fix's map written from its pin edits and the routed DEF, and the committed map compared with one written anew |
| `make eco-faults` | the ECO stage's map and splice checks on bad inputs |
| `make fix-picture ECO_NAME=NAME` | doc/fix_NAME.png, the wiring that the fix changed |
| `make fix-checks` | the own checks on the fix's layout, design and patched sources, with the masks, DRC windows, equivalence and paths through the changed nets |
| `make check-mask-layers`, `make check-mask-layers-faults` | the masks that a fix changes, from its GDS against the release's, and the comparison on bad copies |
| `make checks`, `make check-faults` | the own checks (utilization, four-state reset, scan shift, SLVT share, stack, drop-in on the base outline or pin order on the compact one, gate enables, spares), and each one on its bad input |
| `make check-floorplan`, `make check-floorplan-faults`, `make check-pin-order` | the floorplan check with the outline's die, utilization and chain lengths, the floorplan and utilization checks on dies off the outline's rule, and the pin order of release 1.1 |
| `make wire-by-unit` | the routed wire of a layout by the unit that drives each net |
| `make check-spares`, `make check-spares-faults` | the spare islands of the final DEF (with `SPARES_MAP` the spares that a fix's map uses), and the check on eight bad inputs |
| `make regport`, `make regport-faults` | the register port testbench in the simulator, and on a copy of the RTL with the read gate held open |
| `make check-dropin`, `make dropin-table DROPIN_DEF=...` | the final DEF against the drop-in table of release 1.1, and the table written again from its final DEF |
| `make pin-table PIN_DEF=...` | the floorplan's pin placement written from the final DEF of release 1.1 |
| `make unit`, `make unit-faults` | the unit testbenches of the FFT, the combiner, the pilot unit and the frame fields, and the frame field test on two wrong framers |
| `make power-breakdown`, `make load-duty`, `make power-breakdown-faults` | power by class and unit from a sign-off's power folder, the load duty of every register bank on the workload, and the breakdown on a bad input |
| `make coverage-toggles`, `make coverage-toggles-faults` | toggle coverage of the RTL over the bench runs, and the report on a missing coverage file |
| `make eco-source`, `eco-synth`, `eco-difference`, `eco-apply`, `eco-frozen-table` with `ECO_NAME=NAME` | a functional ECO from the patches in eco/NAME on the routed database, as release 1.1 was made |
| `make layout-picture` | doc/layout.png from the final DEF, or doc/layout_compact.png with `OUTLINE=compact` |
| `python3 flow/spare_evidence.py build/flow/synth/cells.txt` | the control units' cells by function, the evidence for the spare mix |

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout's Python module and Python 3. Synthesis, the router, the simulator and the equivalence checker are named in tools/, whose README.rst gives their versions and the step each one runs.

## Documents

- doc/plan.rst: the block specification, with size, floorplan, the compact floorplan, spare cells, clock tree, clock gating, power grid, power, timing budget and verification
- doc/interface.rst: ports, registers and resets
- doc/integration.rst: hand-off views, scan chains, spare islands and what the chip must provide, with the compact outline's die and supply pins; doc/pins_compact.rst, doc/scan_chains_compact.rst and doc/spare_islands_compact.rst give its pin, chain and spare tables
- doc/design_review.rst: the review findings and what covers each
- doc/release_notes.rst: releases 1.0 to 3.1, with results, status, closed and open items
- runs/runs.rst: every layout run, with a record of each run that decided something
- runs/power_analysis.rst, runs/memory_clock_gates.rst, runs/power_recovery.rst, runs/release_2_0.rst: release 2.0
- runs/spares.rst, runs/release_2_1.rst: release 2.1
- runs/release_2_2.rst: release 2.2, the metal-only fix
- runs/timing_study.rst, runs/release_3_0.rst: release 3.0, the 1.2 GHz grade
- runs/power_up.rst, runs/hold_recovery.rst, runs/release_3_1.rst: release 3.1, the power-up state, the chains stitched by clock leaf and its sign-off
- runs/compact_outline.rst: release 4.0, the compact outline's trial runs and its sign-off
