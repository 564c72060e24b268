# Guinet-DEMOD

`demod` is the four-branch OFDM diversity demodulator of the broadband troposcatter modem. Four diversity branches (two antennas on two frequencies) arrive at 245.76 Msample/s, are interleaved into one shared 512-point radix-2^3 SDF FFT, stripped of their scattered pilots, interpolated in time and frequency into a channel estimate, and combined by maximal-ratio weights with common phase and timing drift removed. One combined carrier leaves every four cycles of the 1.06 GHz core clock. The block is one flat hard block on ASAP7 with the metal stack cut to M7, with twelve SRAM macros.

![layout](doc/layout.png)

The picture shows the final placement of layout run 7, drawn by `make layout-picture` with the wiring and the power grid left out: the memories by function, the standard cells coloured by unit, and the pins by edge.

## Releases

| Version | Commit | Verdict | Date of the run |
|---|---|---|---|
| 1.0 | 6905efa (tag `v1.0`) | SIGNOFF PASS in `make signoff` on a clean checkout, and in `signoff run --release` on the same layout (runs/release.rst) | 2026-12-20 |

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 6905efa (layout run 7 in runs/runs.rst, release 1.0), unless the row says otherwise.

| Target | Specification | Result |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty | 943 ps | met, setup slack +22.4 ps (func) |
| sample clock | 4.069 ns | met |
| register clock | 10 ns | met |
| hold at FF, 10 ps uncertainty | no negative slack | met, +3.9 ps in both modes |
| scan at 100 MHz on every clock, shift and capture, `scan_en` timed | 10 ns, scan ports 50% outside | met, setup +3,254 ps (on `scan_en`), hold +3.9 ps |
| port budgets (in 1.6 ns, err 330 ps, out 420 ps, reg 5 ns) | from the mean clock arrival | met (sdc, slack and clocks checks) |
| throughput, `symbol_cycles` | at most 2048 | 2045 |
| latency, buffer read to port | at most 24 cycles | met, RTL assertion in every bench run; 20 cycles in tests/unit/combiner_unit.py |
| latency, last FFT output to grid complete | at most 400 cycles | met, RTL assertion in every bench run |
| instances | about 50,000 planned, with a ceiling of 100,000 cells in the limits | 75,705 cells at synthesis (`WORD_BITS` 14), 82,809 placed in the final layout with the clock trees, 2,446 hold buffers, repair buffers and taps |
| outline | 4:3, 56% starting utilization, die at most 47,096 um2 | 250.614 x 187.920 um (47,095 um2), 56.2% at the floorplan, 61.1% final |
| SLVT share | at most 25% | 5.7% of the final cells (`make check-slvt`) |
| static IR drop, each SRAM at 4 mW | at most 3% per rail | 1.70% (11.9 mV), fed at the M7 edge pins only |
| stack | no shape on V7, M8, V8, M9 | none (`make check-stack`) |
| scan and clock gating | full scan, clock gates | 12 chains, 19,104 flops, flushed by `make check-scan`; 15 ICG gates, on the FFT delay registers and the input FIFO entries |
| routing | no open, short or rule violation in the database | none; the router ends with 0 violations |
| DRC | clean | clean on the windows checked: the sign-off ran the kit's deck on 99 of the die's 494 windows, a fifth of the die, with the memories as black boxes |
| LVS | clean | clean as far as checked: the kit has no LVS deck, so the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, with the memories as black boxes |
| power | estimate | 127.0 mW on the workload, 83.9 mW of it in the memories |
| coverage of the RTL over the twelve bench runs | lines and branches at least 90%, toggles reported | lines 98.0% and branches 96.2% (the same sign-off run), toggles 95.6% or 33,913 of 35,469 bits (`make coverage-toggles` in the CI run of commit 087a4a7) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 30 of 30 and 17 of 20 (the same sign-off run) |

The plan's figure of about 50,000 instances was an estimate made before the RTL. The first synthesis of the full RTL gave 83,707 cells at `WORD_BITS` 16 and 75,705 at 14, because the specified arithmetic is wider than the plan assumed: the exact quotient with its reciprocal, loop sums of up to 57 bits and an interpolator that handles all eight lanes of a row in one cycle (doc/plan.rst, Size and word length). The planned size was corrected to that measured figure. It stays under the limits' ceiling of 100,000 cells (75,632 without buffers and ties, by the sign-off's size check).

Power and IR drop are estimates, because the memories have typical-only views and their power is the specification's 4 mW each. Memory timing rests on the same views.

A bit of the RTL counts as toggled once it has both risen and fallen in some run. The simulator gives each bit a 0->1 point and a 1->0 point and merges the instances of a module, so a bit counts for all its instances together. Every register array of the RTL is counted. The testbench and the memory and cell models are left out, because they stand in for the bench, the macros and the kit's cells, whose pins are counted in the RTL that drives them. Parameters, int variables and function locals carry no toggle points. Toggles have no bar. The lowest modules are frame_tracker (44.3%), reg_file (74.6%), reg_port (77.6%) and framer (80.3%). The misses are mostly the second entry of the frame tracker's descriptor queue, which never toggles, and the bits of register fields, addresses and read data that no run sets, or sets and never clears. build/coverage/toggles.txt gives every module and build/coverage/untoggled.txt every bit that was missed.

## Status

Release 1.0 is signed off: `make signoff` on a clean checkout of commit 6905efa rebuilt the layout from RTL to GDS and gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), its netlist and DEF were identical to those of layout run 7, and the project's own checks and the read-back of every view passed. `signoff run --release` on the same layout also gave SIGNOFF PASS. signoff/pending is empty.

Layout run 7 replaced run 6. Its hold repair was taken apart by class and now pads only real misses (2,446 hold buffers where run 6 had 5,283; runs/hold_repair.rst), and `scan_en` is timed in shift mode instead of being held there (runs/scan_enable.rst). `make signoff` builds the hand-off views from the signed-off layout and reads each of them back (runs/view_readback.rst).

Closed: the specification and interface, the bit-exact model, the full RTL, the testbench with twelve runs, mutants and coverage, the flow from synthesis to GDS with its own floorplan, power grid, scan, clock-tree and routing scripts, the hold repair, the hand-off views with their read-back and the scan chain list, the integration notes, and the sign-off in both modes at every corner.

Open:

- Three mutants survive the sign-off's mutant check, for the reasons given in doc/plan.rst (Verification). The pilot unit's testbench catches one of them (history reads on branches 1 to 3) by counting the reads. The catch of the lost reset of `row_valid` depends on one exact cycle of the frozen RTL's schedule.
- The memory timing, power and IR figures rest on typical-only views and are estimates, and the memories' GDS cells are the kit's empty placeholders.
- DRC was run by the sign-off on a fifth of the die's windows, and LVS traced metal to pins without extracting devices (table above).
- 1,504 hold buffers stay on scan links, whose need is inherent at FF; restitching the chains by clock arrival after the tree was not tried.
- The ECO stage exists but had nothing to repair.

The RTL is frozen with `WORD_BITS` 14 and the die of 250.614 x 187.920 um (47,095 um2) that 56% starting utilization of the first 14-bit synthesis gives. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Build and test

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, the equivalence of that netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check, the three unit testbenches and the toggle coverage. It took 13 minutes on 4 threads on a clean checkout of commit 087a4a7, with an empty HOME.

| Target | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform with M8, M9, V7 and V8 removed |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow stage by stage |
| `make eco` | scripted repair on the routed database |
| `make views` | GDS, abstract LEF, Liberty and SPEF per corner, netlist and SDC by mode |
| `make readback`, `make readback-faults` | each hand-off view read back in a session of its own and the scan chains traced, and each read-back on its bad input |
| `make hold-report` | the hold buffers of the routed database by the class of endpoint they serve |
| `make signoff` | the whole flow, the views, the full sign-off run, the project's own checks, the hold report and the read-back |
| `make checks`, `make check-faults` | the own checks, and each one on its bad input |
| `make unit` | the unit testbenches of the FFT, the combiner and the pilot unit |
| `make coverage-toggles`, `make coverage-toggles-faults` | toggle coverage of the RTL over the bench runs, and the report on a missing coverage file |
| `make layout-picture` | doc/layout.png from the final DEF |
| `make layout-picture-branch-mask` | doc/layout_branch_mask.png from the ECO's final DEF, with the cells that the ECO added and the former places of those that it removed |

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout's Python module and Python 3. Synthesis, the router, the simulator and the equivalence checker are named in tools/, whose README.rst gives their versions and the step each one runs.

## Documents

- doc/plan.rst: the block specification, with size, floorplan, clock tree, power grid, timing budget and verification
- doc/interface.rst: ports, registers and resets
- doc/integration.rst: hand-off views, scan chains and what the chip must provide
- doc/design_review.rst: the review findings and what covers each
- runs/runs.rst: every layout run, with a record of each run that decided something
