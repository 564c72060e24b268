Release 2.0
===========

Release 2.0 is commit 15357fd. Its layout is layout run 12, and the figures of
its record in runs/signoff.csv were written by ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 3d58c44 and committed in
18454af. Commit 15357fd holds the same RTL, flow and sign-off configuration as
3d58c44. It differs in documents and records only, and its runs/signoff.csv
holds the record of release 2.0 and no other configuration.

A plain ``make signoff`` on a clean checkout of 15357fd (a fresh clone with an
empty build folder, 8 threads) rebuilt the block from the RTL to the GDS and its
views in 35 minutes on 2026-12-21. Its netlist and DEF were identical, byte for
byte, to those of layout run 12. The sign-off run gave:

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=2045 synth_cells=70113 die_area_um2=47095 core_area_um2=45220 cell_area_um2=13289 wire_length_um=4.0424e+05 power_mw=96.431 period_ns=0.943 setup_slack_ns=0.013282 hold_slack_ns=0.002362 timed_endpoints=99380 exceptions=17 excepted_endpoints=4788 max_delays_ns=15.012
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no locked files to compare beside the clone, which stood
outside the project's workspace, and reported N/A. ``signoff lock`` in the
working tree gave LOCK PASS on all 93 locked files. The other checks without
anything to judge are those of release 2.0's own run (power_recovery).

Every own check after it passed: the floorplan check, utilization, the
four-state reset, the scan shift of all 12 chains, the SLVT share, the metal
stack, the drop-in check against release 1.1 and the gate enables. So did the
hold report, the read-back of every view with the scan chains traced in the
stitch order, and the equivalence checker on the final netlist against the RTL.

An earlier clean-checkout ``make signoff`` of commit 3d58c44, the first commit
named for release 2.0, passes every check but ``record``, since that commit
still carries the record of release 1.0. Release 2.0 is therefore named by
15357fd.
