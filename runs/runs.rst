Runs
====

Each row is one run of the flow on the RTL of its day, timed by the flow's own
timer: setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF, 0.77 V, 25 C). Runs 1 to 3b stopped at placement and had ideal clocks.
Later runs have a built tree, and after routing extracted wires. Overflow is
that of the first full global route, in tracks, and DRC counts the router's
violations after detailed routing. Area is the cell and memory area with the
utilization of the core (252.0 x 187.9 um up to run 3e, 246.3 x 183.6 um from
run 4).

=====  =============  ========  ===========  =========  ======  =====  ==================  ==========================================
Run    Stage          WNS (ps)  TNS (ps)     Hold (ps)  Over-   DRC    Area                Note
                      clk_core  clk_core     clk_core   flow
=====  =============  ========  ===========  =========  ======  =====  ==================  ==========================================
1      placement      -63.6     -9547.3      not timed  --      --     60.8%               first placement, no setup repair there
2      placement      -86.2     -5612.9      not timed  --      --     not kept            synthesis built for 5% more delay
3a     placement      -69.4     -3825.8      not timed  --      --     28,890 um2, 61%     later RTL, no setup repair at placement
3b     placement      +15.8     0.0          not timed  --      --     28,889 um2, 61%     setup repair at placement (first_placement)
3c     clock tree     -166.2    -207,802.8   +5.1       --      --     not kept            memory branch from the centre (memory_clock)
3d     clock tree     +16.9     0.0          +5.1       --      --     not kept            one trunk per row beside the tree root
3e     GDS            +16.5     0.0          +5.6       4       0      29,281 um2, 62%     trunks toward the rows, delay by memory
4      GDS            +15.4     0.0          +5.4       3       0      27,810 um2, 61%     14-bit RTL, 75,705 cells (global_route)
5      global route   --        --           --         6       --     not kept            east channel 16 um
6      GDS            +15.3     0.0          +5.3       0       0      27,962 um2, 62%     no reserve on M6 and M7, first sign-off
6b     global route   --        --           --         1       --     not kept            east channel back to 12 um
7a     GDS            +14.8     0.0          +5.2       0       0      not kept            hold cells allowed, scan_en at 5 ns
7b     global route   --        --           --         1       --     not kept            estimates from extraction rules throughout
7c     GDS            +15.1     0.0          +1.2       0       --     not kept            rules after the tree, no global-route repair
7d     route          --        --           --         0       1      not kept            hold misses repaired on the global routes
7      GDS            +13.9     0.0          +4.5       0       0      27,647 um2, 61%     7d with the router's knot routed again
8      ECO to GDS     +3.9      0.0          +4.5       --      0      27,711 um2, 61%     release 1.1, branch mask on run 7
9a     clock tree     not kept  not kept     not kept   --      --     not kept            memory gates as leaves (memory_clock_gates)
9b-9l  clock tree     --        --           --         --      --     not kept            memory branch variants (memory_clock_gates)
9m     clock tree     +11.5     0.0          +5.0       --      --     not kept            groups of four, root delay (memory_clock_gates)
10     global route   +8.2      0.0          +5.7       1       --     not kept            9m routed, memory gates only
10b    GDS            +7.8      0.0          +4.1       1       0      not kept            10 routed on, 104.1 mW (power check alone)
11a    clock tree     --        --           --         --      --     not kept            all gates, one memory 59.6 ps ahead after repair
11b    global route   +8.6      0.0          +6.1       1       --     not kept            25% reserve on M2 to M5 (global_route.tcl)
11c    GDS            +9.5      0.0          +5.5       0       0      not kept            20% reserve; pins moved, crossings failed
12     GDS            +7.3      0.0          +2.0       0       0      26,945 um2, 60%     release 2.0 (power_recovery)
13a    placement      +20.6     0.0          not timed  --      --     not kept            spares on a 25 um grid short of the edges
13b    global route   +7.6      0.0          +5.3       0       --     not kept            grid spans the core, chains out of balance
13c    global route   not kept  not kept     not kept   1       --     not kept            chains balanced, nearest spare first
13     GDS            +5.3      0.0          +2.7       0       0      27,038 um2, 60%     release 2.1, spares by stripe (spares)
13f    ECO, GDS       +5.3      0.0          +2.7       --      0      27,038 um2, 60%     release 2.2, read_clear on 13 (release_2_2)
14t    placement      +18.0     0.0          not timed  --      --     not kept            833 ps, RVT out of synthesis (timing_study)
14a    clock tree     not kept  not kept     not kept   --      --     not kept            833 ps, LVT base; memory lead 54.9 ps at FF
14b    global route   +10.4     0.0          +5.0       1       --     not kept            five root delays; M3 edge at bank_b 11 of 10
14c    global route   +10.0     0.0          +5.0       1       --     not kept            M3 reserve 15%, same edge, same capacity
14d    global route   --        --           --         20      --     not kept            no M3 reserve beside bank_b's pins
14e    GDS            +9.9      0.0          +3.7       0       0      27,095 um2, 60%     M3 reserve 10%; spares RVT (release_3_0)
14f    global route   --        --           --         1       --     not kept            spares in LVT; the same edge at bank_b
14     GDS            +11.7     0.0          +4.2       0       0      27,113 um2, 60%     release 3.0, east channel without M3 reserve
15a    global route   +5.7      0.0          +5.2       0       --     not kept            chains by clock leaf; port buffers lost
15b    global route   --        --           --         2       --     not kept            port buffers kept; bank_b east corners
15c    GDS            +11.8     0.0          +4.0       0       0      27,122 um2, 60%     no M3 at the corners; odd inverters at scan_in
15d    global route   +7.8      0.0          +5.2       1       --     not kept            next flop by distance from the output net
15e    global route   --        --           --         56      --     not kept            no M2, M4, M5 reserve at the corner
15f    global route   +7.8      0.0          +5.2       0       --     not kept            M3 kept south of the bank
15g    GDS            +10.1     0.0          +2.4       0       0      not kept            port repeaters kept, one inverter at a scan_out
15h    global route   +0.9      0.0          +5.1       1       --     not kept            port repeaters in even counts of inverters
15i    global route   -0.1      -0.1         +5.1       1       --     not kept            corner window 0.6 um further south
15j    global route   +2.5      0.0          +5.1       38      --     not kept            no M5 reserve over the east channel
15     GDS            +11.4     0.0          +3.7       0       0      27,150 um2, 60%     release 3.1, no M3 or M5 in the corner column
16a    GDS            +12.8     0.0          +4.5       0       0      26,954 um2, 67.7%   compact outline, base settings; 0.5% more wire
16b    GDS            +14.1     0.0          +4.5       0       --     not kept            compact, no region adjustment at bank_b
16c    clock tree     --        --           --         --      --     not kept            four root delays; FFT memories lead 62.3 ps
16d    GDS            +8.7      0.0          -1.1       0       --     not kept            placement density 0.70; wire -2.4%
16e    GDS            +7.5      0.0          -0.3       --      --     not kept            placement density 0.68; wire -1.7%
16f    GDS            +8.7      0.0          +4.3       0       0      26,956 um2, 67.7%   density 0.67; release 4.0 (compact_outline)
17a    global route   --        --           --         14      --     not kept            release 4.1 RTL, base; bank_b band and corners
17b    global route   --        --           --         1       --     not kept            no adjustment at bank_b
17c    global route   --        --           --         3       --     not kept            band reaching 20 um south of bank_b
17d    GDS            +12.4     0.0          +4.7       0       --     27,046 um2, 59.8%   corners alone; 996 tree leaves, 100.7 mW
17e    clock tree     +13.2     0.0          +5.5       --      --     not kept            17d with leaf clusters of 64 over 30 um; 740
17     GDS            +10.1     0.0          +4.8       0       --     27,033 um2, 59.7%   release 4.1 base (release_4_1), not signed off
18a    GDS            +13.3     0.0          +4.7       0       --     27,042 um2, 67.5%   release 4.1 RTL, compact, old scan_en SDC
18b    GDS            +9.1      0.0          +4.8       0       --     26,996 um2, 67.4%   6 threads; sign-off +14.6 ps, 99.97 mW
18     GDS            +4.2      0.0          +4.8       0       --     27,047 um2, 67.5%   release 4.1 compact (release_4_1), not signed off
19a    GDS            +7.2      0.0          -2.3       0       0      27,197 um2, 60.1%   stale frame RTL, base; a scan_in end at -2.3 ps
19b    route          --        --           +7.5       --      --     not kept            19a with the resizer's hold repair routed: 1,643
19     GDS            +7.2      0.0          +5.2       0       0      27,197 um2, 60.1%   routed hold stage, 5 buffers; release 4.1 base
20a    GDS            +10.8     0.0          +4.2       0       0      27,237 um2, 68.0%   stale frame RTL, compact, no routed hold stage
20     GDS            +10.8     0.0          +5.0       0       0      27,237 um2, 68.0%   routed hold stage, 11 buffers; release 4.1 compact
=====  =============  ========  ===========  =========  ======  =====  ==================  ==========================================

Runs 14t to 14 are timed at 833 ps (the 1.2 GHz grade), all earlier runs at
943 ps. Run 14t was a trial placement of the RTL of release 2.2 in a separate
checkout, whose floorplan step still swapped half the cells to RVT; run 14a and
later have LVT as the base Vt. Sign-off timed run 14e at +16.3 ps of setup (func,
SS) and +3.4 ps of hold (FF) at 833 ps and passed at both grades, but two own
checks failed on it (release_3_0). Run 14 is the release: sign-off timed it at
+18.3 ps of setup (func, SS) and +3.3 ps of hold (FF) at 833 ps, and at
+125.0 ps of setup at 943 ps.

Runs 15a to 15 are release 3.1, the RTL of release 3.0 laid out again from its
placed database with the scan chains stitched by clock leaf after the tree
(hold_recovery). They differ only from the clock tree stage on. Overflow there
sat at the south-east corner of the symbol buffer's bank_b, whose pin column
keeps 10 M5 tracks over the macro's edge, until run 15 took M3 and M5 out of
that column at both east corners. Sign-off timed run 15 at +17.4 ps of setup
(func, SS) and +3.4 ps of hold at FF (shift; +3.2 ps at TT, the worst corner)
at 833 ps. The commits call runs 15c and 15
"layout run 15" and "layout run 15k".
Run 15 is release 3.1, signed off from a clean checkout of commit aad3adc,
which rebuilt it with the record's figures, and under the release bars at both
grades (release_3_1).

Run 6 went through the whole sign-off run (first_signoff). Sign-off timed it at
+21.9 ps of setup (func, SS) and +5.0 ps of hold (FF), with 12.3 mV of IR drop
and no DRC marker, and failed only on 16 unread bits of ``in_data``, now
pending, and on the missing record of figures.

The crossings of run 3b were checked on its placed database (reset_bypass):
every listed crossing passed but the core reset, which reaches 642 flops through
the scan bypass of its synchronizer.

Runs 1 and 2 were made on earlier revisions of the RTL (81,503 and 82,049
cells), runs 3a to 3e on the revision with 83,707 cells, and runs 4 to 6 on the
revision with ``WORD_BITS`` = 14 (75,705 cells). Run 2 added the synthesis
margin of 5%: its total negative slack fell by 41% and its worst path grew by
23 ps, on an RTL that may have changed in between, so the comparison is not
conclusive. The margin was kept, since it costs 0.2% of the area.

In run 3c the setup misses after the tree were nearly all on ``scan_en``, whose
input delay counted from the routed tree's mean arrival and then met the
crossing bounds into the sample and register domains. From run 7a the flow
gives ``scan_en`` the shift mode's budget of 5 ns inside the block, and sign-off
times it in shift mode (scan_enable).

Runs 7a to 7 took the hold buffers of run 6 apart by class and removed the
causes that lay in the estimates and the repair (hold_repair). Run 7 has 2,446
hold buffers where run 6 had 5,283.

Run 7 is release 1.0, signed off from a clean checkout (release).

The hand-off views of each signed-off layout are read back, each in a session
of its own, and its scan chains traced on the routed database (view_readback).

Run 8 is release 1.1: the branch mask as a functional ECO on the routed
database of run 7, with 1,104 cells added, 597 removed and none moved, signed
off from a clean checkout together with a rebuild of release 1.0
(eco_branch_mask). It had no global route of its own, and its setup figure is
that of the flow's timer after fill; the sign-off timed the whole block at
+22.4 ps, on the same path of the FFT as in run 7.

Runs 9a to 12 are release 2.0, the clock gating of the 1.1 function. Runs 9a
to 9m tried the memory branch with the memory gates alone (memory_clock_gates),
and run 10b measured their saving. Run 11a on the fully gated RTL stopped at the
tree, where repair moved one memory 0.6 ps under the 60 ps bar, so delay is now
added only while the lead stays 5 ps above it. Run 11c reached the GDS, and its
sign-off failed only on the crossings: synthesis had folded the sample-domain
reset synchronizer's scan bypass into the logic behind it, which the borders of
the synchronizers now prevent. Its pins had also moved with the new netlist,
and they now come from the pin table of release 1.1. Run 12 is the signed-off
layout (power_recovery).

Runs 13a to 13 are release 2.1, the RTL of release 2.0 with spare-cell islands
(spares). Run 13a left the cells at the core's west and east edges up to
23.7 um from an island, so the grid now spans the core. Run 13b put each spare
flop on the chain of its nearest flop and unbalanced the core chains, which the
floorplan check holds within one flop. Run 13c gave the chains equal shares but
handed the spares out nearest first, so the last ones went to far chains and
one scan link across the die overflowed a gcell edge at the mouth of the east
channel. Run 13 hands them out in stripe order and is the layout of release
2.1 (release_2_1), signed off with +14.3 ps of setup and +1.5 ps of hold.

Run 13f is the metal-only fix of release 2.2 on the routed database of run 13
(release_2_2): three spares of island r09 rewired by the map, the 8 changed
nets routed in a scratch session with every other net held and spliced in, with
no cell added, moved or resized. Overflow does not apply, since no global route
of the whole block ran, and the DRC column gives the router's check in the box
of the changed nets. The flow's timer gave the figures of run 13, and sign-off
+14.3 ps of setup and +1.5 ps of hold.

Runs 16a to 16f are release 4.0, the RTL of release 3.1 on the compact outline
(compact_outline), a die of 236.196 x 177.120 um whose core is 231.876 x
172.800 um, so their area column counts utilization on that core. Run 16a took
the base outline's settings and routed with no overflow, and its sign-off at
1.2 GHz passed every check but the record, with 0.5% more wire than release
3.1. Run 16b showed that the compact floorplan routes without the region
adjustments at bank B's east corners, and run 16c that four root-delay buffers
leave two FFT memories under the tree stage's 65 ps. Runs 16d to 16f raised
the placement density for the wire, and run 16f is layout run 16, the layout
of release 4.0, signed off at both grades.

Runs 17a to 18 are release 4.1, the mended RTL and scan_en constraints on both
outlines (release_4_1). On the base outline the band of zero M3 reserve beside
bank B drew the routes onto its south end (run 17a); without any adjustment, or
with a longer band, the corner edge overflowed (17b, 17c), and the corner columns
alone routed clean (17d). Run 17d's tree had 996 leaves of 11 sinks where
release 3.1 had 809, 0.55 mW more clock power, and explicit leaf clusters gave
740 on the same placement (17e). Runs 18a and 18b are compact trials before the
final constraints. Runs 17 and 18 were built side by side on commit b51e8c1, and
both of their sign-off runs were stopped before they ended.

Runs 19a to 20 add the stale frame of the pilot unit (two flops) to release
4.1. The base placement of run 19a took one end behind a scan_in budget from
+5.2 ps at global route to -2.3 ps on the routed wires. The resizer's hold
repair, run on the extracted routed block (19b), found 5 ends under 5 ps but
inserted 1,643 hold buffers, so the routed hold stage (flow/route_hold.tcl)
puts one hold buffer in front of each end under 5 ps instead, with every
placed cell held: 5 buffers on the base outline (run 19) and 10 and then 1 on
the compact one (run 20), each round routed and extracted again. Runs 19 and
20 are the layouts of release 4.1 (release_4_1).
