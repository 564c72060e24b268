Hold recovery
=============

Release 3.0 (layout run 14) closed both grades with 4,847 hold buffers, and
most of them sat on scan links whose two flops hang on different leaf nets of
the clock tree. Release 3.1 is the RTL of release 3.0 laid out again with the
chains stitched by clock leaf after the tree and before hold is repaired
(block specification, Clock tree). Everything else is that of release 3.0.
The random-start runs of the power-up state passed on the sources before any
layout ran (run record Power-up state), so the RTL is unchanged and every
baseline below comes from layout run 14.

Study of layout run 14
----------------------

``make scan-links LINKS_RESULTS=... LINKS_ORDER=1`` traced every scan link of
run 14 at FF in shift mode on the flow's extraction and classed it by the leaf
nets at its two clock pins. A link counts as buffered when a buffer or an
inverter stands between QN and SI.

==============  ======  ========  ======  ===========  ============
Link            Links   Buffered  Cells   Hold         Length (um)
                                          buffers
==============  ======  ========  ======  ===========  ============
same leaf net   10,720  290       457     0            14,337
other leaf net  8,399   3,540     3,816   3,143        24,921
spare flop      135     51        55      45           1,069
scan port       24      24        42      0            3,543
total           19,278  3,905     4,370   3,188        43,870
==============  ======  ========  ======  ===========  ============

The flops sit on 786 leaf nets, a median of 24 scan flops a net. No link
within one leaf took a hold buffer: the clock-to-QN covers the SI hold with its
10 ps uncertainty when both clock pins share a leaf. A link between leaves took
one in 37% of cases. Length is the distance between the two flops' centres,
summed.

The same script computed the leaf order on run 14's database without changing
it. It leaves links between leaves only where a stripe of a chain passes from
one leaf to the next, and the rates above predicted the buffers for it.

==============================  ===========
Leaf order on run 14            Figure
==============================  ===========
links within one leaf           18,358
links between leaves            760
links at a spare flop           136
buffered links predicted        892
hold buffers predicted          330
==============================  ===========

Classes of hold buffer
----------------------

``make hold-report`` now counts a buffer as functional when any functional
endpoint lies behind it, and gives it the class of the shortest functional path
through it. A buffer that serves only scan inputs and scan outputs is scan,
the paths from ``scan_in`` included (design review H1). Run on layout run 14
with that rule it gives the baseline below, against release 3.0's own count by
the path with the least slack.

=====================  ==========  ==========
Class                  3.0's rule  New rule
=====================  ==========  ==========
FFT delay registers    337         432
symbol buffer          448         448
other                  708         715
ports                  169         169
functional, together   1,662       1,764
scan                   3,185       3,083
total                  4,847       4,847
=====================  ==========  ==========

Layout runs
-----------

Every run starts from the placed database of release 3.0, which the RTL,
synthesis, floorplan and placement leave unchanged, and redoes the clock tree
stage with the new stitch.

* Run 15a stitched by leaf, ordering each leaf's flops nearest first. The
  stitch took the scan ports' own buffers for old scan repeaters and removed
  them, so six scan outputs and every scan input lost the buffer that sign-off
  requires at a switching port.
* Run 15b kept each port's first repeater. The first global route ended with
  one track over at the south-east corner of the symbol buffer's bank_b, the
  edge of runs 14b to 14d.
* Run 15c took M3 away within 3 um of the bank's east corners in the
  column that straddles its edge, and routed with no overflow: 1,991 hold
  buffers, 273 of them scan. Its routed wire was 2.1% over run 14's on signal
  nets and 3.7% on nets at SI pins, and the kept port repeater was the first
  of an inverter pair, which left an odd number of inverters on each
  ``scan_in`` link.
* Run 15d ordered each next flop by its distance from the output net before it
  rather than from the flop, since SI joins that net. The global route ended
  with one horizontal edge over just west of the corner window.
* Run 15e gave M2, M4 and M5 no reserve within 4 um of the corner and
  overflowed 29 edges at the window's borders.
* Runs 15f and 15g kept M3 in that column south of the bank and routed without
  overflow. Run 15g kept every repeater that a port drives alone, and a scan
  output then kept one inverter of a pair.
* Run 15h kept the port repeaters in even numbers of inverters. The edge into
  the corner column from below overflowed again at 10 of its tracks, and so did
  run 15i with the window 0.6 um further south. That edge keeps 10 tracks
  whatever M3 is given: it is M5, free over the macro, that runs short there.
  No M5 reserve over the whole channel (run 15j) drew routes in and overflowed
  23 edges.
* Run 15 takes M3 and M5 away in the corner column within 3 um of both east
  corners, so the routes turn one column further east. The global route ended
  without overflow, and this is the layout of release 3.1. The commit that
  brought it in calls it run 15k, and the commit of the first stitch calls
  run 15c run 15.

==========  ===========  ===========  =========  ===========  ==========
Run         Hold         Scan hold    Overflow   Setup at SS  Hold at FF
            buffers      buffers                 (routed)     (routed)
==========  ===========  ===========  =========  ===========  ==========
14          4,847        3,083        0          +11.7 ps     +4.2 ps
15c         1,991        273          0          +11.8 ps     +4.0 ps
15g         --           --           0          +10.1 ps     +2.4 ps
15          1,985        265          0          +11.4 ps     +3.7 ps
==========  ===========  ===========  =========  ===========  ==========

Setup and hold here are the flow's timer on clk_core; sign-off's are below.

Series of hold buffers
----------------------

The hold report lists 39 ends whose shortest path carries two hold buffers,
all of them ``in_data`` bits captured at ``u_input.u_capture.data_pin``, each
with two HB1xp67 (37 such ends in run 14). The repair after the tree adds a
buffer to each failing end in a pass and resized no cell in any pass (the
``Resized`` column of its table is 0 in every row), and the hold repair on the
global routes adds only where an end still misses. An end that one HB1xp67
left short therefore takes a second one rather than an HB2xp67. One HB2xp67 in
place of each pair would save 39 cells and about 1.7 um2. No step merges them,
and the cell list that serves every repair is unchanged (design review H4).
