# Guinet-DEMOD

`demod` is the four-branch OFDM diversity demodulator of the broadband troposcatter modem. Four diversity branches (two antennas on two frequencies) arrive at 245.76 Msample/s, are interleaved into one shared 512-point radix-2^3 SDF FFT, stripped of their scattered pilots, interpolated in time and frequency into a channel estimate, and combined by maximal-ratio weights with common phase and timing drift removed. One combined carrier leaves every four cycles of the 1.06 GHz core clock. The block is one flat level on ASAP7 with the metal stack cut to M7, with twelve SRAM macros.

![layout](doc/layout.png)

The picture shows the final placement of layout run 6, drawn by `make layout-picture` with the wiring and the power grid left out.

## Targets and results

Figures come from the full sign-off run of commit 65a78bf (layout run 6 in runs/runs.rst), `make signoff`, unless the row says otherwise.

| Target | Specification | Result |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 3% setup uncertainty | 943 ps | met, setup slack +21.9 ps (func) |
| sample clock | 4.069 ns | met |
| register clock | 10 ns | met |
| hold at FF, 10 ps uncertainty | no negative slack | met, +5.0 ps in both modes |
| scan shift at 100 MHz on every clock | 10 ns | met, setup +4,405 ps, hold +5.0 ps |
| port budgets (in 1.6 ns, err 330 ps, out 420 ps, reg 5 ns) | from the mean clock arrival | met (sdc, slack and clocks checks) |
| throughput, `symbol_cycles` | at most 2048 | 2045 |
| latency, buffer read to port | at most 24 cycles | met, RTL assertion in every bench run; 20 cycles in tests/unit/combiner_unit.py |
| latency, last FFT output to grid complete | at most 400 cycles | met, RTL assertion in every bench run |
| instances | about 50,000 (ceiling 100,000) | 75,705 synthesized cells at `WORD_BITS` 14 |
| outline | 4:3, 56% starting utilization | 250.614 x 187.920 um, 56.2% at the floorplan |
| SLVT share | at most 25% | 5.3% of the final cells (`make check-slvt`) |
| static IR drop, each SRAM at 4 mW | at most 3% per rail | 1.75% (12.3 mV), fed at the M7 edge pins only |
| stack | no shape on V7, M8, V8, M9 | none (`make check-stack`) |
| scan and clock gating | full scan, clock gates | 12 chains, 19,104 flops, flushed by `make check-scan`; ICG gates on the FFT delay lines |
| DRC, LVS, routing | clean | clean (memories as black boxes) |
| power | estimate | 127.5 mW, 83.9 mW of it in the memories |
| coverage of the RTL over the twelve bench runs | lines and branches at least 90%, toggles reported | lines 98.0% and branches 96.2% (`signoff run --only coverage` on commit 133be48), toggles 95.3% or 33,805 of 35,469 bits (`make coverage-toggles` on commit 10eefa1) |

Power and IR drop are estimates, because the memories have typical-only views and their power is the specification's 4 mW each.

A bit of the RTL counts as toggled once it has both risen and fallen in some run. The simulator gives each bit a 0->1 point and a 1->0 point and merges the instances of a module, so a bit counts for all its instances together. Every register array of the RTL is counted. The testbench and the memory and cell models are left out, because they stand in for the bench, the macros and the kit's cells, whose pins are counted in the RTL that drives them. Parameters, int variables and function locals carry no toggle points. Toggles have no bar. The lowest modules are frame_tracker (38.6%), reg_file (73.5%), framer (77.2%) and reg_port (77.6%), The misses are mostly the second entry of the frame tracker's descriptor queue, which never toggles, and the bits of register fields, addresses and read data that no run sets, or sets and never clears. build/coverage/toggles.txt gives every module and build/coverage/untoggled.txt every bit that was missed.

## Status

The block is signed off: `make signoff` on a clean checkout of commit df44348 rebuilt the layout from RTL to GDS and gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and the project's own checks passed (floorplan and scan targets, four-state reset, scan shift of all 12 chains, SLVT share, metal stack, utilization). Its netlist and DEF were identical, byte for byte, to those of layout run 6 on commit 65a78bf, whose figures the table gives. `signoff run --release` on the same layout also gave SIGNOFF PASS. signoff/pending is empty.

Closed: the specification and interface, the bit-exact model, the full RTL, the testbench with twelve runs, mutants (30 of 30 and 17 of 20 in control logic on commit 52985d8) and coverage, the flow from synthesis to GDS with its own floorplan, power grid, scan, clock-tree and routing scripts, the hand-off views, and the sign-off in both modes at every corner.

Open: three surviving mutants have no test at the ports, for the reasons given in doc/plan.rst (Verification); the pilot unit's testbench catches one of them. The memory timing, power and IR figures rest on typical-only views and are estimates. The ECO stage exists but had nothing to repair.

The RTL is frozen with `WORD_BITS` 14 and the die of 250.614 x 187.920 um (47,095 um2) that 56% starting utilization of the first 14-bit synthesis gives. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Build and test

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, the equivalence of that netlist with the RTL, the early sign-off on the placed design, and the floorplan and scan check. It took 16 minutes on 4 threads on a clean checkout of commit 9ffe2f6.

| Target | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform with M8, M9, V7 and V8 removed |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow stage by stage |
| `make eco` | scripted repair on the routed database |
| `make views` | GDS, abstract LEF, Liberty and SPEF per corner, netlist and SDC by mode |
| `make readback`, `make readback-faults` | each hand-off view read back in a session of its own and the scan chains traced, and each read-back on its bad input |
| `make signoff` | the full sign-off run and the project's own checks |
| `make checks`, `make check-faults` | the own checks, and each one on its bad input |
| `make coverage-toggles`, `make coverage-toggles-faults` | toggle coverage of the RTL over the bench runs, and the report on a missing coverage file |

The project needs the `signoff` command installed on the machine (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout's Python module and Python 3. Synthesis, the router, the simulator and the equivalence checker are named in tools/, whose README.rst gives their versions and the step each one runs.

## Documents

- doc/plan.rst: the block specification, with size, floorplan, clock tree, power grid, timing budget and verification
- doc/interface.rst: ports, registers and resets
- doc/integration.rst: hand-off views and what the chip must provide
- doc/design_review.rst: the review findings and what covers each
- runs/runs.rst: every layout run, with a record of each run that decided something
