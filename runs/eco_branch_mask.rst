ECO for the branch mask
=======================

Release 1.1 adds the branch mask (``BRANCH`` at 0x0A) as a functional ECO on the
routed database of release 1.0, layout run 7. The patched sources are
synthesized with the release's script and constraints, the two netlists are
compared register by register, and the changed registers' fan-in cones are
copied into the routed database as the variant ``branch_mask``. The block is
never synthesized or placed again. The stage runs as three make targets:

==========================  ======================================================  ======
Target                      Result                                                  Time
==========================  ======================================================  ======
``make eco-synth``          ``build/eco/branch_mask/synth/demod.v``                 12 s
``make eco-difference``     ``difference.txt`` and the edits, beside it             4 min
``make eco-branch-mask``    the variant's ``6_final`` odb, def, v, gds, spef and    49 s
                            sdc, and ``scan_chains.txt``
==========================  ======================================================  ======

The layout ECO itself takes 23 s on 8 threads, and the final report and GDS
merge the rest. The whole stage, with synthesis and the difference, takes about
5 minutes, against about 4 minutes for the release's flow from the RTL. The
difference spends most of its time in the rounds of the equivalence check.

Difference
----------

Registers pair by name. Every register, memory pin, clock gate enable and
output of the patched netlist is simulated on 4,096 random patterns of the
registers, memory outputs and ports behind it, each of which draws the same
pattern in both netlists. Sinks that differ on some pattern have changed. The
rest are proved equal by combinational equivalence checking, and each
counterexample joins the patterns until the proof passes. A structural
comparison was tried first and flagged all 19,112 registers, because synthesis
of the patched sources buffers and inverts the core reset differently (an
``AOI21`` and a ``BUFx24`` where the release has a ``NAND2``, an ``AND2`` and an
``INVx11``).

==============  ======  =======  =======  ============  ==========
Unit            Added   Removed  Changed  Copied gates  Dead gates
==============  ======  =======  =======  ============  ==========
top             0       0        0        85            4
u_combiner      12      0        32       472           410
u_input         4       0        0        32            0
u_interp        4       0        0        7             0
u_loops         8       0        0        25            0
u_pilot         24      0        45       293           120
u_regfile       4       0        8        95            43
u_tracker       12      0        0        26            0
total           68      0        85       1,035         577
==============  ======  =======  =======  ============  ==========

20,613 sinks were proved unchanged, and no memory pin, clock gate enable or
output changed. The 68 new registers are the frame field and its copies down
the descriptor path, the hold-off counts and the effective masks. The 85
changed ones are the combiner's weighted terms (32), the pilot unit's old
observation, counts and loop-update flags (45) and ``u_regfile.read_data[3:0]``
and ``[11:8]``. The goals of the ECO follow: 1,103 cells added and 577 removed
before repair, and no cell of the release moved.

Layout
------

The database of the release (``6_final.odb``) is read with its fillers taken
out and every placed cell locked. Copied gates and new flops are created under
``eco_`` names in their unit (registers keep their own), changed pins move to
the copied logic, and cells that then drive nothing are swept back through
their inputs. Each new cell first stands at the mean of the cells that it
connects to, and detailed placement legalizes it. A new flop is an ``SDFH`` of
its synthesized drive. It takes the clock leaf of the nearest register on the
same clock and gate, and joins the chain of the nearest flop on the same clock
port, ahead of that flop. Only nets whose pins changed are routed again.

A copied gate that reads an input port is connected behind the port's buffer,
to the net that the release's logic reads for that port. Repair in release 1.0
put further buffers ahead of some port buffers (``rst_core_n`` passes
``load_slew5720``, ``load_slew10679`` and ``input181``), so the ECO follows the
chain of single buffers from the port to its end. A changed output keeps its
port buffer, which takes the new logic. The stage stops with an error if a port
has no buffer.

The whole block is then extracted and timed at SS and FF, and repaired with
the release's cells held in place and size (``dont_touch``): repair may insert
buffers and size the new cells. Nets that the repair changed are routed again.
The release's fillers go back under their own names wherever no new cell
stands, and new fillers fill the rest.

=======================================  ============  ============
Figure                                   After patch   After repair
=======================================  ============  ============
setup, SS (ps)                           -37.6 (9)     +4.5
setup, FF (ps)                           +278.9        +278.9
hold, SS (ps)                            +8.6          +8.6
hold, FF (ps)                            +4.5          +4.5
router violations                        0             0
=======================================  ============  ============

The five worst of the nine setup misses after the patch lay in the copied
logic of the combiner's weighted terms, from ``u_combiner.phase`` through a mask
select of fanout 56. Repair sized 16 new cells (13 threshold swaps) and buffered one
net for slew. The release's hold at FF was unchanged, so no hold buffer was needed.
Setup is repaired to 5 ps: repaired to 0 ps, the same logic read +0.1 ps in the
ECO session and -0.5 ps in the final report after fill. The final report reads
+3.9 ps for setup at SS and +4.5 ps for hold at FF.

===============================  =======
Figure against the release       Count
===============================  =======
cells added                      1,104
cells removed                    597
cells resized                    0
cells moved                      0
nets routed again                1,940
fillers put back                 108,078 of 109,206
===============================  =======

Of the removed cells, 578 are gates of the synthesized netlist and 19 are
repair buffers of the release on the swept cones. The cells added are the
1,035 copied gates, the 68 flops and the repair buffer. The first detailed
route started from 832 violations on the changed nets and ended with none.
Two runs of the stage gave the same DEF and netlist, and two runs of the
difference the same report and edits, byte for byte.

The 68 new flops joined chains 2 (55), 3 (9) and 4 (4). The chains were traced
on the ECO database against its stitch report (12 chains, 19,172 flops), and
the scan shift check passed on its netlist.

Sign-off
--------

``signoff run signoff/demod_branch_mask.toml --only
electrical,slack,frozen,goals,routing,placement -j 4`` took 12 minutes.

==========  ======  ===============================================================
Check       Result  Note
==========  ======  ===============================================================
electrical  pass    13 items
slack       pass    42 items, func and shift at SS, TT and FF; setup +22.4 ps,
                    hold +4.2 ps (release 1.0: +22.4 and +3.9 ps)
routing     pass    no violation
placement   pass
frozen      pass    the table excepts the 597 removed cells and the 68 added flops
goals       error   6 of 7 met; ``bench_symbol_cycles`` is measured by the bench,
                    which this selection leaves out
==========  ======  ===============================================================

A second run with ``--only bench,goals`` met the goal on ``bench_symbol_cycles``
(2,045 cycles), so each of the seven goals was met in one of the two runs. The
sign-off's own count of rerouted nets is 2,738, within the goal of 3,309. The
frozen table is written from the stage's lists of removed cells and added flops
(``make eco-frozen-table``), and it did not change with the port fix below.

Port connections
----------------

The full sign-off of the first layout failed one electrical rule::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Synthesis of the patched sources builds the core reset as an ``AOI21`` of
``rst_core_n``, ``scan_mode`` and ``u_core_reset.stages[1]``, and the reset's
fan-in cone is copied with the changed registers. The synthesized netlist has
no port buffers, so the edits name the ports themselves, and the stage
connected the copied ``AOI21`` to the nets of both ports. Repair then buffered
``scan_mode`` for slew (``load_slew10736``), which hid the same fault there.
The stage now connects a copied gate behind the port's buffer chain (see
Layout). The port nets of ``rst_core_n`` and ``scan_mode`` are again exactly
those of release 1.0, each with its one buffer.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
electrical items passed        12 of 13     13 of 13
cells added                    1,105        1,104
cells removed                  597          597
cells moved or resized         0            0
nets routed again (stage)      1,944        1,940
repair buffers                 2            1
setup, SS, after repair (ps)   +4.9         +4.5
hold, FF, after repair (ps)    +4.5         +4.5
sign-off setup, worst (ps)     +22.4        +22.4
sign-off hold, worst (ps)      +4.2         +4.2
=============================  ===========  ===========

The copied reset logic (the inverter of ``u_core_reset.stages[1]``, the
``AOI21``, an inverter and three ``BUFx24``) equals the release's own core
reset nets ``_2358_`` (an ``AND2``, 114 loads) and ``_2359_`` (its ``INVx11``,
387 loads) on the difference's random patterns. Reusing those nets would
save these six cells. The ECO keeps its copy, because the equality was not
proved and the release's drivers, which are held in size, would take about 30
more pins spread over the pilot unit, the loops and the register file. A
general reuse of equal release nets matched 279 of the 1,035 copied gates on
the patterns, many of them rare functions that each need a proof.

Trial patch
-----------

The stage was first built on a trial patch: a 4-bit register at 0x0A latched
in the framer and ANDed into the pilot unit's carrier sums. It gave 8 registers
added, 2 removed (two unused descriptor bits that synthesis dropped) and 66
changed, 690 cells added and 420 removed. Its copied carrier sums missed setup
by 158.6 ps after the patch and met after repair. A hold margin of 1 ps there
padded 1,657 ends that met hold, with 1,692 buffers, so the repair now uses a
margin just under 0.

Release 1.1
-----------

``make signoff`` on a clean checkout of commit c20d2e9 rebuilt release 1.0 from
the RTL, found its netlist and DEF identical to those of layout run 7
(``runs/release_1_0.sha256``), signed it off, ran the ECO stage on it and
signed off the result, in 63 minutes with the flow on 8 threads::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    6_final.v: OK
    6_final.def: OK
    frozen table: PASS signoff/demod_branch_mask.frozen.toml lists the ECO's removed cells and added flops
    SIGNOFF PASS demod_branch_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the same layout, ``signoff run signoff/demod_branch_mask.toml --record``
gave SIGNOFF PASS (29 passed, the record being written) in 26 minutes and wrote
the release's rows of runs/signoff.csv, and ``--release`` then gave SIGNOFF
PASS (30 passed, the record within its bounds) in 24 minutes.

Every own check passed on the ECO's layout: the floorplan check (chains within
the 69 flops that the ECO may add), the starting utilization of the shared
floorplan (56.22%), the four-state reset simulation of the patched RTL, the
scan shift through all 12 chains (19,172 flops, 1,977 shifts), the SLVT share
(5.8%) and the metal stack. Its views were built and each one read back, and
its chains traced (doc/scan_chains_branch_mask.rst).

==================================  =============  =============
Sign-off figure                     Release 1.0    Release 1.1
==================================  =============  =============
setup, func, SS (ps)                +22.4          +22.4
hold, FF, both modes (ps)           +3.9           +4.2
hold, SS (ps)                       +13.1          +11.7
setup on ``scan_en``, shift (ps)    +3,254         +3,253
clock latency, ``clk_core`` (ps)    331.4          331.7
cells placed                        82,809         83,316
cell area (um2)                     13,800         13,865
wire length (um)                    433,948        446,207
power on ``workload`` (mW)          127.0          127.2
IR drop, VDD                        1.70% 11.9 mV  1.70% 11.9 mV
IR drop, VSS                        1.58%          1.59%
cells added, removed, moved         --             1,104, 597, 0
nets rerouted (sign-off's count)    --             2,738
lines, branches covered             98.0%, 96.2%   98.4%, 97.0%
mutants, all and control            30/30, 17/20   30/30, 17/20
==================================  =============  =============

The worst setup path is the same FFT rotator path in both releases, and the
worst hold at FF moved from an interpolator scan link (+3.9 ps) to an FFT
delay register (+4.2 ps). The ECO's own logic has about 4 ps of setup slack by
the flow's timer and more by the sign-off's. The goals held: 1,104 cells added
against 1,213, 597 removed against 635, none moved or resized, and 2,738 nets
rerouted against 3,309.

Failed on the way
-----------------

* The bench of release 1.1 first had 17 runs, and the sign-off takes twelve at
  most. The patched testbench now runs a list of cases in one run, with all
  three resets held between them, and six release 1.0 runs go on with one
  case each (doc/plan.rst, Verification).
* The first mutant run on the patched RTL left two survivors in the new logic:
  a hold-off count of branch 0 that takes bad frames, while no case held
  branch 0 off during a bad frame, and a grid mask latched late, which shows
  only when a frame starts before the previous grid is complete. The case ``branch_hold`` now catches both.
* The first full sign-off failed on the port buffer of ``rst_core_n`` (Port
  connections above).

Not checked
-----------

The equivalence of the ECO's netlist with the patched RTL rests, for 1,907 of
59,139 compare points (in the combiner), on 20,000 random cycles, and was
made with ``scan_en`` at 0 only. Hold at FF was timed with the kit's one set of
RC rules, so not at minimum RC. DRC ran on 99 of the die's 494 windows and left
270,932 markers in 15 rule classes that stock blocks also break unjudged. LVS
traced metal to pins and extracted no device, with the memories as black boxes.
The kit has no antenna rules. Memory timing, power and drop rest on
typical-only views and are estimates.

A write to ``BRANCH`` in the very cycle of an accepted start is not tested at
the ports, since no port shows that cycle. The unit testbenches and the hold report
by class were not run on the patched design. The copied
reset logic duplicates six cells of the release's reset tree (Port
connections). Detailed placement moved 250 copied cells more than 12 rows from
their first places (28.1 um at most), where cones whose inputs lie far apart
meet in a narrow channel between memories. The timing met, and the placement
was not refined.
