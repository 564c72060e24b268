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
``make eco-branch-mask``    the variant's ``6_final`` odb, def, v, gds, spef and    43 s
                            sdc, and ``scan_chains.txt``
==========================  ======================================================  ======

The layout ECO itself takes 19 s on 8 threads, and the final report and GDS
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

The whole block is then extracted and timed at SS and FF, and repaired with
the release's cells held in place and size (``dont_touch``): repair may insert
buffers and size the new cells. Nets that the repair changed are routed again.
The release's fillers go back under their own names wherever no new cell
stands, and new fillers fill the rest.

=======================================  ============  ============
Figure                                   After patch   After repair
=======================================  ============  ============
setup, SS (ps)                           -36.6 (9)     +4.9
setup, FF (ps)                           +278.9        +278.9
hold, SS (ps)                            +9.7          +9.7
hold, FF (ps)                            +4.5          +4.5
router violations                        0             0
=======================================  ============  ============

The five worst of the nine setup misses after the patch lay in the copied
logic of the combiner's weighted terms, from ``u_combiner.phase`` through a mask
select of fanout 56. Repair sized 12 new cells (10 threshold swaps) and buffered two
nets. The release's hold at FF was unchanged, so no hold buffer was needed.
Setup is repaired to 5 ps: repaired to 0 ps, the same logic read +0.1 ps in the
ECO session and -0.5 ps in the final report after fill.

===============================  =======
Figure against the release       Count
===============================  =======
cells added                      1,105
cells removed                    597
cells resized                    0
cells moved                      0
nets routed again                1,944
fillers put back                 108,071 of 109,206
===============================  =======

Of the removed cells, 578 are gates of the synthesized netlist and 19 are
repair buffers of the release on the swept cones. The cells added are the
1,035 copied gates, the 68 flops and the 2 repair buffers. The first detailed
route started from 829 violations on the changed nets and ended with none.
Two runs of the stage gave the same DEF and netlist, and two runs of the
difference the same report and edits, byte for byte.

The 68 new flops joined chains 2 (55), 3 (9) and 4 (4). The chains were traced
on the ECO database against its stitch report (12 chains, 19,172 flops), and
the scan shift check passed on its netlist.

Sign-off
--------

``signoff run signoff/demod_branch_mask.toml --only slack,frozen,routing,placement``
took about 7 minutes.

=========  ======  ==================================================================
Check      Result  Note
=========  ======  ==================================================================
slack      pass    42 items, func and shift at SS, TT and FF; setup +22.4 ps,
                   hold +4.2 ps (release 1.0: +22.4 and +3.9 ps)
routing    pass    no violation
placement  pass
frozen     fail    placement: the 597 removed cells; clock_tree: the 68 added flops
=========  ======  ==================================================================

The frozen check fails on exactly the cells that the ECO removes and the flops
that it adds, which its table must list under ``except``. The stage writes
them with their masters to ``eco_cells_removed.txt`` and
``eco_cells_added.txt`` in the variant's reports.

Trial patch
-----------

The stage was first built on a trial patch: a 4-bit register at 0x0A latched
in the framer and ANDed into the pilot unit's carrier sums. It gave 8 registers
added, 2 removed (two unused descriptor bits that synthesis dropped) and 66
changed, 690 cells added and 420 removed. Its copied carrier sums missed setup
by 158.6 ps after the patch and met after repair. A hold margin of 1 ps there
padded 1,657 ends that met hold, with 1,692 buffers, so the repair now uses a
margin just under 0.

Not checked
-----------

The ECO netlist was not proved equal to the patched RTL, and sign-off's
equivalence, DRC, antenna and power checks were not run. Detailed placement moved 250 copied cells
more than 12 rows from their first places (28.1 um at most), where cones whose
inputs lie far apart meet in a narrow channel between memories. The timing
met, and the placement was not refined.
