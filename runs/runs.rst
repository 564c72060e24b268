Runs
====

Each row is one run of the flow on the RTL of its day, timed at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, since no run has yet reached the clock
tree. Hold, global-route overflow and DRC are therefore not yet measured. Area
is the cell and memory area after detailed placement, with the utilization of
the 252.0 x 187.9 um core.

=====  ===========  ===========  ===========  ==========  ======  ========  ==================  ==========================================
Run    Stage        WNS (ps)     TNS (ps)     Hold        Over-   DRC       Area                Note
                    clk_core     clk_core                 flow
=====  ===========  ===========  ===========  ==========  ======  ========  ==================  ==========================================
1      placement    -63.6        -9547.3      not timed   --      --        60.8%               first placement, no setup repair there
2      placement    -86.2        -5612.9      not timed   --      --        not kept            synthesis built for 5% more delay
3a     placement    -69.4        -3825.8      not timed   --      --        28,890 um2, 61%     later RTL, no setup repair at placement
3b     placement    +15.8        0.0          not timed   --      --        28,889 um2, 61%     setup repair at placement (first_placement)
=====  ===========  ===========  ===========  ==========  ======  ========  ==================  ==========================================

The crossings of run 3b were checked on its placed database (reset_bypass):
every listed crossing passed but the core reset, which reaches 642 flops through
the scan bypass of its synchronizer.

Runs 1 and 2 were made on earlier revisions of the RTL (81,503 and 82,049
cells), runs 3a and 3b on the revision with 83,707 cells. Run 2 added the
synthesis margin of 5%: its total negative slack fell by 41% and its worst path
grew by 23 ps, on an RTL that may have changed in between, so the comparison is
not conclusive. The margin was kept, since it costs 0.2% of the area.
