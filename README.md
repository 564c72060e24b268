# Guinet-DEMOD

`demod` is the four-branch OFDM diversity demodulator of the broadband troposcatter modem. Four diversity branches (two antennas on two frequencies) arrive at 245.76 Msample/s, are interleaved into one shared 512-point radix-2^3 SDF FFT, stripped of their scattered pilots, interpolated in time and frequency into a channel estimate, and combined by maximal-ratio weights with common phase and timing drift removed. A branch mask (register `BRANCH`) lets software take a diversity branch out of service without a core reset. One combined carrier leaves every four cycles of the core clock, which runs at 1.2 GHz or at 1.06 GHz, the block's two speed grades. The block is one flat hard block on ASAP7 with the metal stack cut to M7, with twelve SRAM macros.

The block comes in two outlines from one RTL and one netlist. The base outline (releases 1.0 to 3.1) is a die of 250.614 x 187.920 um, and the compact outline (release 4.0) is a 4:3 die of 236.196 x 177.120 um (41,835 um2, 88.8% of the base die), which is not a drop-in for the base.

![layout](doc/layout_compact.png)

The picture shows the final placement of release 4.1 on the compact outline (layout run 20), drawn by `make layout-picture OUTLINE=compact`, with the memories by function, the standard cells coloured by unit, the spare islands in black and the pins by edge. doc/layout.png shows release 4.1 on the base outline (layout run 19).

## Targets and results

The figures are those of release 4.1 (layout runs 19 and 20), from the plain `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 6467984 (runs/release_4_1.rst), which built both outlines from the RTL and signed each off at both grades; the own checks' figures come from the same run or, where marked, from the working tree's layouts, whose final DEF and netlist are identical to that run's. Limits are those of release 4.0.

| Target | Limit | 4.1 base, 1.2 GHz | 4.1 base, 1.06 GHz | 4.1 compact, 1.2 GHz | 4.1 compact, 1.06 GHz |
|---|---|---|---|---|---|
| die | 4:3 (ratio within 0.005), at most 42,386 um2 | 250.614 x 187.920 um (47,095 um2), over the area limit: the base outline is release 1.1's drop-in die | same layout | 236.196 x 177.120 um (41,835 um2), ratio 1.3335 | same layout |
| SIGNOFF PASS | at each grade | 27 passed (demod_1200) | 27 passed (demod) | 27 passed (demod_compact_1200) | 27 passed (demod_compact) |
| setup at SS | at least +10 ps at 833 ps, 943 ps met | +13.8 ps (func) | +120.5 ps (func) | +16.2 ps (func) | +122.9 ps (func) |
| hold at FF, both modes | at least +3.0 ps | +4.7 ps func, +4.7 ps shift (FF is the worst corner) | the same | +4.6 ps func, +4.6 ps shift (FF is the worst corner) | the same |
| power on the workload | at most 100.2 mW at 1.2 GHz | 99.70 mW (estimate) | 97.72 mW (estimate) | 99.84 mW (estimate) | 97.86 mW (estimate) |
| static IR drop | at most 3% per rail | 1.54% (10.80 mV) | 1.49% (10.40 mV) | 1.41% (9.90 mV) | 1.36% (9.52 mV) |
| SLVT share | at most 25% | 11.8% (`make check-slvt`) | same layout | 11.4% (`make check-slvt`, working tree) | same layout |
| standard-cell area | at most 13,350 um2 | **13,350.4 um2: missed by 0.4 um2** (signoff/pending) | same layout | **13,404.4 um2: missed by 54.4 um2** (signoff/pending) | same layout |
| hold buffers, all / on scan links | at most 2,200 / at most 400 | 2,002 / 298 (`make hold-report`) | same layout | 2,107 / 331 (`make hold-report`, working tree) | same layout |
| routed wire length | at most 419,686 um | 415,137 um (sign-off) | same layout | **421,601 um: missed by 1,915 um (0.46%)** (sign-off; signoff/pending) | same layout |
| global route overflow | none | none | same layout | none | same layout |
| memory clock lead at FF | at least 60 ps after the tree, 50 ps routed | 65.4 to 81.3 ps after the tree, 67.1 to 83.4 ps routed | same layout | 64.0 to 78.1 ps after the tree, 66.6 to 83.0 ps routed | same layout |
| scan chains | 12 chains, flushed | 1,817 x 3, 1,816 x 7, 1,094, 77, flushed (`make check-scan`) | same layout | the same lengths, flushed (`make check-scan`) | same layout |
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
| 4.1 | 6467984, with its record and tables in the commit that follows | SIGNOFF PASS at 1.2 GHz and 1.06 GHz on both outlines, layout runs 19 (base) and 20 (compact), in one `make signoff`; three area and wire targets missed (runs/release_4_1.rst) | 2026-12-23 |

Each release is rebuilt from its commit: `git checkout 6905efa` (1.0), `c20d2e9` (1.1), `15357fd` (2.0), `c3364ca` (2.1), `6a8000c` (2.2), `8ca6a13` (3.0), `aad3adc` (3.1) `64e4b0c` (4.0, which builds 3.1 too) or `6467984` (4.1, both outlines), then `make signoff`.

## Status

Release 4.1 is signed off: a plain `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 6467984 (a fresh clone with an empty build folder, 8 threads, beside short checks of the working tree, 119 minutes) built both outlines from the RTL (layout runs 19 and 20) and gave SIGNOFF PASS for demod_1200, demod, demod_compact_1200 and demod_compact (27 checks passed each; lock, frozen, antenna, rebuilt, levels, faults and the record, which the run wrote, had nothing to judge), with every own check passing on both layouts (floorplan, utilization, four-state reset, scan shift, SLVT share, stack, drop-in or pin order, gate enables, spares, hold report, every hand-off view read back) and both final netlists proved equal to the RTL (runs/release_4_1.rst). Its final DEFs and netlists are identical to the working tree's. The record and the integration tables that the run wrote are committed after it, with the documents; no source, constraint, flow setting or sign-off configuration changed after 6467984, and signoff/pending, added after the run, holds only the project's own rows for the three missed targets below; a sign-off run with such a row was seen to keep its verdict. `signoff run --release` was not run on release 4.1.

Release 4.1 mends five faults of release 4.0, each with a test that fails on the sources or constraints before its mend:

- A frame whose FFT output follows the frame before within a few cycles leaves that frame decided, updated and given its grid from its own fields, sums and history rows (cases `close_frames`, `close_loops`, `short_prefix`, `short_warmup`; `make frames`, `make frames-faults`).
- A frame whose FFT output began before the re-alignment of the frame before is stale: it still writes the history, but it is no observation of its phase, so output resumes only on observations written under the corrected phase (case `close_realign`, the same targets).
- No crossing completes a handshake after the reset of either side has begun (`make regport`, `make reset-pulse`, and their `-faults` targets); the framer's assertion `four_branches` no longer looks back across a reset.
- `scan_en` is timed for hold against every clock that it reaches (`make check-scan-enable`, `make check-scan-enable-faults`).

The layout adds a routed hold stage (flow/route_hold.tcl): the ends under 5 ps on the extracted routed wires get one hold buffer each, with every placed cell held, which took one end behind a `scan_in` budget from -2.3 ps to over +5 ps on the base outline (runs/runs.rst, runs 19a to 20).

These items are open or missed:

- Standard-cell area on the base outline is 13,350.4 um2, over the target of 13,350 um2 by 0.4 um2: the five hold buffers of the routed hold stage add 0.44 um2 to a layout that was 13,350.0 um2 before it (signoff/pending). On the compact outline the area is 13,404.4 um2, over by 54.4 um2, and the routed wire is 421,601 um, over the target of 419,686 um by 1,915 um (0.46%) (signoff/pending). Both outlines passed every sign-off check with these figures; the targets are the project's own.
- Mutants 17 (`u_reg_reset_core.stages[0]` stuck at 1, the register reset synchronized into the core), 92 and 93 survive the locked testbench; the register port testbench's register-reset cut fails on the sources without that synchronizer (`make regport-faults`), but was not run on the mutant itself.
- Hold is met by +4.7 ps (base) and +4.6 ps (compact) at FF; six port ends on the base outline carry two hold buffers.
- A decision at the exact edge where a reset pin falls can still resolve either way in the flops it reaches; that window is not tested.
- The model follows the specification's rules for closely following frames (Schedule and latencies), with a margin of 10 cycles around each bound, so a case in that margin is refused rather than checked.
- Power, IR drop and memory timing are estimates on typical-only memory views. DRC runs on 99 of 494 windows, and LVS traces metal to pins without extracting devices.
- The compact outline's rows are 68.0% full.
- `signoff run --release` was not run on release 4.1. `signoff lock` gives LOCK PASS in the working tree (97 locked files).

The metal-only fix of release 2.2 is no longer needed by the layout, so `ci-fix` is out of CI. It and the fix's `eco-*` and `fix-*` targets run at commit 24d7107 (and `make signoff-fix` at release 2.2's commit 6a8000c).

The earlier signed-off releases stay as the table above gives them: release 4.0 (64e4b0c) on the compact outline and release 3.1 (aad3adc) on the base outline, whose RTL has the five faults above (doc/release_notes.rst, runs/compact_outline.rst).

## Build and test

The test command is `bash .ci/run`, which runs `make -j3 ci` in three streams of 4 threads: the sign-off command's function checks at 1.2 GHz in one, the same at 1.06 GHz in the second, and in the third the flow of each outline through global placement with its checks (the floorplan and utilization checks on bad dies, the drop-in check on the base outline and the pin order on the compact one, the spare check), the early sign-off and the equivalence of the placed netlist with the RTL, then the gate-enable check, the unit and register port testbenches, the locked `reset_core` case and the power-up runs, several of them also on bad inputs. It leaves out the layout after placement, gate simulation and the final equivalence, which `make signoff` runs. It also runs the five cases of closely following frames, the reset pulses and the scan enable check, each with its bad input. It passed in 19 minutes (1,154 s) on a clean checkout of commit 5a2c6ac, with an empty HOME, alone on the machine.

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
- runs/release_4_1.rst: release 4.1, its five mends with their tests, the routed hold stage, layout runs 19 and 20 and their sign-off
