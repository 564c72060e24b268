View read-back
==============

The hand-off views of layout run 7 were read back one by one, each in a session of its own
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

The GDS has the one top cell ``demod`` with the die as its box. Its metal ends at M7 (27,697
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
mean arrival at the port registers. That arrival is the sign-off's own for the corner (331, 157
and 110 ps for ``clk_core``, ``clk_sample`` and ``clk_reg`` at SS). The environment's derates
are left off, because the views' arcs carry them. Sign-off figures are the port ends for outputs,
and for inputs the worst end whose worst path starts at the port.

Slack in ps at SS:

=============  ======  ==========  ========  ======  =========  ========  ======
Port           Side    Setup view  Sign-off  Diff    Hold view  Sign-off  Diff
=============  ======  ==========  ========  ======  =========  ========  ======
in_data        input   +2193.9     +2176.3   +17.6   +42.7      +31.1     +11.6
in_sym_start   input   +2182.8     +2168.1   +14.7   +65.5      +50.5     +15.0
in_valid       input   +2200.3     +2183.8   +16.5   +52.1      +38.7     +13.4
out_ready      input   +310.4      +276.7    +33.7   +67.7      +48.2     +19.6
reg_addr       input   +4572.7     +4562.4   +10.2   +37.5      +28.4     +9.1
reg_req        input   +4556.1     +4547.1   +9.1    +63.0      +52.2     +10.9
reg_wdata      input   +4560.9     +4552.8   +8.1    +44.3      +31.9     +12.4
reg_we         input   +4576.8     +4569.0   +7.8    +46.6      +33.9     +12.7
err_phase      output  +3408.5     +3415.8   -7.3    +141.1     +135.1    +6.0
err_timing     output  +3420.5     +3426.4   -5.9    +141.6     +134.2    +7.4
out_carrier    output  +311.5      +325.7    -14.3   +119.6     +111.2    +8.4
out_i          output  +270.6      +281.9    -11.3   +136.0     +126.3    +9.6
out_q          output  +262.0      +277.4    -15.3   +134.8     +125.5    +9.3
out_valid      output  +272.4      +284.3    -11.9   +166.8     +154.7    +12.1
out_weight     output  +292.4      +305.9    -13.5   +116.8     +109.4    +7.4
reg_ack        output  +4456.8     +4458.4   -1.7    +199.4     +183.9    +15.5
reg_rdata      output  +4431.3     +4433.5   -2.2    +160.0     +149.9    +10.1
=============  ======  ==========  ========  ======  =========  ========  ======

Range of the differences, view less sign-off, in ps:

======  ==============  ==============  ==============  ==============
Corner  Input setup     Input hold      Output setup    Output hold
======  ==============  ==============  ==============  ==============
SS      +7.8 to +33.7   +9.1 to +19.6   -15.3 to -1.7   +6.0 to +15.5
TT      +5.2 to +24.9   +5.6 to +12.8   -12.0 to -1.5   +3.6 to +11.2
FF      +4.0 to +19.5   +3.2 to +10.2   -9.3 to -1.8    +2.4 to +8.5
======  ==============  ==============  ==============  ==============

Every port meets its budget through the views at every corner. The least hold slack through the
views is +9.6 ps, on ``reg_addr`` at FF, where the flat timing gives +6.3 ps. On the outputs the views
are up to 15 ps pessimistic for setup and up to 16 ps optimistic for hold. On the inputs they are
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
