View read-back
==============

The hand-off views of layout run 6 were read back one by one, each in a session of its own
(``make readback``), and the scan chains were traced on its routed database. The views came from
the last full run of the flow. Their netlist is identical, byte for byte, to that run's final
netlist, and their GDS has the same records as the run's own but for the dates in the library and
cell headers. The timing figures were compared with the sign-off run of the same layout, func mode.
``make readback`` took 30 s on 4 threads, 26 s of it in the GDS read.

What was read
-------------

=================  ===========================================================  ======
View               Read and checked                                             Result
=================  ===========================================================  ======
abstract           tech and cell LEFs of the kit, the block placed in a top     pass
                   die, pins by layer and edge, supply, obstructions
timing             each corner alone at a top with every pin on a port, the     pass
                   port budgets of the specification, propagated clocks
GDS                top cell, outline, layers, empty cells                       pass
constraints        both modes with the netlist and the slow Liberty alone       pass
scan chains        12 chains from ``scan_in`` to ``scan_out``, against the      pass
                   stitch report
=================  ===========================================================  ======

The abstract is 250.614 x 187.920 um, the routed die. Its 328 signal pins are all on the
outline: 164 on M4 west, 59 on M4 east, 28 on M5 north and 77 on M5 south. VDD and VSS have 228
M7 shapes each, 113 stubs on the north edge, 113 on the south edge and one full-height strap near
each of the west and east edges, 2.4 to 3.9 um inside them. The integration notes said "along one
M7 strap on the west and east edges", which reads as if those pins lay on the edge, and were
corrected. Every obstruction is one rectangle over the whole block, on M1 to M7 and the six
threshold implant layers. Nothing is written on V7 or above.

The GDS has the one top cell ``demod`` with the die as its box. Its metal ends at M7 (28,673
drawn shapes, 456 pin shapes) and no shape is on V7, M8, V8, M9 or V9. Its four empty cells are
the memory placeholders ``fakeram7_256x32`` (6 placed), ``fakeram7_256x256`` (3),
``fakeram_256x128`` (2) and ``fakeram7_128x64`` (1). The top cell also holds 12 rectangles on
layer 26/0, which the kit's layer map does not name, one at each memory.

Both SDC files read without a message into a session with only the netlist and the slow-corner
Liberty. Neither needs a project file or a helper, because the port budgets are written out
against fixed reference pins. They carry no ``set_units`` line, so their ps and fF depend on the
first Liberty read.

The traced chains match the stitch report in length and order: 10 chains of 1,793 or 1,794
flops on ``clk_core``, 1,093 flops on ``clk_sample`` and 77 on ``clk_reg``, 19,104 in all. The
first trace stopped in chains 8 and 9, where repair had put a clock inverter (CKINVDCx20) on
the scan path. The trace now crosses any cell with one input and one output.

Port timing
-----------

The Liberty views were timed at a top with the clocks of the specification, the driving cell and
load of the environment, and each budget taken against a virtual clock whose edge comes at the
mean arrival at the port registers. That arrival is the sign-off's own for the corner (334, 195
and 120 ps for ``clk_core``, ``clk_sample`` and ``clk_reg`` at SS). The environment's derates
are left off, because the views' arcs carry them. Sign-off figures are the port ends for outputs,
and for inputs the worst end whose worst path starts at the port.

Slack in ps at SS:

=============  ======  ==========  ========  ======  =========  ========  ======
Port           Side    Setup view  Sign-off  Diff    Hold view  Sign-off  Diff
=============  ======  ==========  ========  ======  =========  ========  ======
in_data        input   +2196.4     +2177.2   +19.1   +41.5      +26.1     +15.4
in_sym_start   input   +2220.6     +2202.4   +18.2   +42.0      +25.3     +16.7
in_valid       input   +2219.5     +2201.3   +18.2   +43.0      +26.3     +16.6
out_ready      input   +282.9      +246.0    +36.9   +93.0      +70.5     +22.4
reg_addr       input   +4567.5     +4556.8   +10.7   +40.2      +25.3     +14.9
reg_req        input   +4574.7     +4565.5   +9.2    +50.6      +39.0     +11.5
reg_wdata      input   +4566.2     +4557.3   +8.9    +39.9      +26.2     +13.8
reg_we         input   +4575.6     +4565.6   +10.0   +49.3      +36.7     +12.6
err_phase      output  +3410.2     +3415.4   -5.2    +141.4     +137.3    +4.1
err_timing     output  +3419.5     +3424.6   -5.1    +140.1     +136.3    +3.8
out_carrier    output  +283.0      +298.5    -15.5   +129.8     +126.3    +3.5
out_i          output  +308.5      +323.1    -14.7   +114.1     +109.5    +4.5
out_q          output  +287.5      +306.2    -18.6   +112.9     +107.9    +5.0
out_valid      output  +292.4      +306.9    -14.5   +156.9     +148.9    +7.9
out_weight     output  +313.1      +328.1    -15.0   +113.5     +108.4    +5.1
reg_ack        output  +4464.9     +4463.2   +1.7    +192.0     +180.1    +11.9
reg_rdata      output  +4420.7     +4421.9   -1.2    +155.3     +144.7    +10.7
=============  ======  ==========  ========  ======  =========  ========  ======

Range of the differences, view less sign-off, in ps:

======  ==============  ==============  ==============  ==============
Corner  Input setup     Input hold      Output setup    Output hold
======  ==============  ==============  ==============  ==============
SS      +8.9 to +36.9   +11.5 to +22.4  -18.6 to +1.7   +3.5 to +11.9
TT      +5.7 to +25.1   +5.9 to +13.0   -12.1 to +0.1   +2.8 to +8.8
FF      +4.5 to +19.1   +4.1 to +10.4   -8.8 to -0.1    +1.8 to +6.6
======  ==============  ==============  ==============  ==============

Every port meets its budget through the views at every corner. The least hold slack through the
views is +12.7 ps, on ``reg_addr`` and ``reg_wdata`` at FF. Flat, it is +6.0 ps on
``in_sym_start`` at FF. On the outputs the views
are up to 19 ps pessimistic for setup and up to 12 ps optimistic for hold. On the inputs they are
optimistic, most of all on ``out_ready``, whose path runs through logic to ``out_valid``. The
integration notes give the chip that margin.

The first session timed the views with ideal clocks. The timer then took the block's clock
insertion off its arcs, and ``out_valid`` showed 634 ps of setup slack against 307 ps flat, so
the clocks are now propagated. In a session outside the make target, OpenROAD read the same views
with propagated clocks (and the abstract, since it links only against a LEF) and gave the same
slack to 0.001 ps at SS and FF. With ideal clocks the two readers differed by up to 18 ps.

Faults
------

``make readback-faults`` made one bad input for each read-back from the views and saw each one
fail with its own message: a pin 7 um inside the north edge, the slow Liberty cut in half, a GDS
with one M8 shape, an SDC that sources a project file and calls the budget helper, and a stitch
report with two flops swapped. Each read-back also failed, with a message naming the file, when
its view or the sign-off record was missing.

Not checked
-----------

- The SPEF views were not read back. The netlist was read only by the SDC session.
- Input slack from the sign-off is the worst of the ends whose worst path starts at that input,
  so a path from the input that is not the worst at its end is not seen there.
- The mean clock arrival at the port registers comes from the sign-off run, not from the views,
  which give only the earliest and latest insertion. The sign-off picks its own reference
  register at each corner, and the SDC views name another, chosen once when they were written.
- Hold at the top was taken with the same mean arrival for early and late edges.
- Shift mode was read but not timed through the views.
- The GDS was read without its layer 26/0 being explained beyond its place at the memories.
