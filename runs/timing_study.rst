Timing study for the 1.2 GHz grade
==================================

Release 3.0 closes ``clk_core`` at 833 ps (1.2 GHz) at SS 0.63 V 100 C with 5%
OCV and 25.0 ps of setup uncertainty, on the footprint of release 1.1. Before any
change to the RTL, two questions were answered: how far the layout of release 2.2
is from 833 ps, and on which paths; and how much of that a new synthesis and
placement of the same RTL recover with LVT as the base Vt, so that only what they
can't recover would take a register stage.

Release 2.2 at 833 ps
---------------------

``make timing-study STUDY_RESULTS=... STUDY_NAME=release_2_2`` (flow/timing_study.tcl
and flow/timing_study.py) reads the routed database and the flow's own SPEF of the
layout, applies the constraints with ``GRADE=1200`` in mission mode with clocks
propagated, and writes the worst setup path to every failing ``clk_core``
endpoint. It was run on layout run 13 (release 2.1, rebuilt from commit 9bc9dc8
with a final DEF equal to the release's, md5 2cb7dd17) and on the fix
``read_clear`` made on it (release 2.2, by ``make eco-difference eco-spares
ECO_NAME=read_clear`` at that commit):

=============  ==================  ==========  =================
Layout         failing endpoints   worst (ps)  total (ps)
=============  ==================  ==========  =================
run 13 (2.1)   1,386               -101.4      -66,063.7
run 13f (2.2)  1,387               -101.4      -66,074.9
=============  ==================  ==========  =================

By unit, release 2.2 (``timing_study.py``, first column the endpoint's unit):

=========================  =========  ========  =====================================================
Unit                       endpoints  worst ps  worst path
=========================  =========  ========  =====================================================
u_interp                   282        -91.2     align_fraction to product_low (grid write products)
u_pilot.u_error            129        -96.5     timing_real_operand to u_timing_real.high
u_combiner.u_rotator       119        -96.6     stage1_c to qc_low
u_pilot.u_derotate         106        -95.1     stage1_s to is_high
u_combiner.u_quotient      104        -89.1     u_reciprocal.refined to high_by_high
u_fft.u_twiddle3           100        -101.4    u_stage3.out_control to u_rotator.stage1_c
u_fft.u_twiddle6           98         -96.3     u_stage6.out_control to u_rotator.stage1_c
u_combiner.u_accumulate    73         -94.1     sample to iq_low
u_combiner.u_reciprocal    47         -94.4     error to part_high
u_pilot.u_detector         43         -93.2     s1_q to q_cross
u_combiner.u_power         35         -90.1     sum to sum (accumulation)
u_fft stages 1 to 9        89         -82.6     u_delay1.captured_a0 to u_stage1.out_q
u_fft W8 rotations         56         -96.2     u_rotation5.first_i to second_i
u_fft delay lines          29         -65.9     u_delay1.loaded_a1 to captured_a1
u_loops and its divider    25         -91.3     ratio to product_high
u_pilot (top), u_combiner  32         -87.4     tau_frame to s2_turn_low; next_carrier to carrier_phase
u_combiner.u_interp        20         -86.9     weighted to times85
=========================  =========  ========  =====================================================

By path class (the rules stand in the script's header):

===============  =========  ========  =================================================================
Class            endpoints  worst ps  worst path
===============  =========  ========  =================================================================
multiplier cone  1,090      -96.6     u_combiner.u_rotator.stage1_c[2] to qc_low[23]
control select   127        -101.4    u_fft.u_stage3.out_control[0] to u_twiddle3.u_rotator.stage1_c[14]
other            87         -91.3     u_loops.ratio[18] to product_high[21]
SDF feedback     83         -82.6     u_fft.u_delay1.captured_a0[16] to u_stage1.out_q[12]
memory read      0
port             0
===============  =========  ========  =================================================================

Every arithmetic unit misses, by 60 to 101 ps, and so do 83 endpoints of the FFT
stages' own feedback loops (delay-line read, butterfly, write-back), which can't
take a register. The memory reads and the ports meet 833 ps.

Synthesis at 833 ps
-------------------

Synthesis of the unchanged RTL with the 1.2 GHz constraints gave 70,007 cells
and 24,626.6 um2 with LVT and SLVT only, against 70,125 and 24,650.3 um2 with all
three Vts at 943 ps (release 2.1's synthesis, rebuilt). Its own estimate names
the loops' ``omega_tau`` accumulator as the latest path, built as a ripple of
full adders under a gated clock, and so takes the clock as out of reach and aims
at what it can reach; the layout's repair rebuilds that adder (in layout run 13
the same path meets 833 ps by +112 ps through a rebuilt carry chain). The same
note stood at 943 ps in release 2.1.

Trial placement with LVT as the base Vt
---------------------------------------

One trial placement of the unchanged RTL at 833 ps (commit fc6a88c with RVT
kept out of synthesis and of the flow's cell list, 6 threads, in a separate
checkout) gave:

==========================  ==================================
Figure                      Trial placement, 833 ps
==========================  ==================================
placed setup slack, SS      +18.0 ps, no failing endpoint
cells at placement          74,788
SLVT                        9,861 (13.2%)
RVT                         37,599 (50.3%), 17,755 of them flops
==========================  ==================================

The placed timing counts scan flops, clock gates, OCV and uncertainty. The RVT
cells came from the floorplan step's first repair, which swaps Vt before the
flow sets its cell list (64,731 cells swapped). A hook now sets the list before
that repair (flow/floorplan_start.tcl), and layout run 14 is the same flow with
it, where LVT is the base of flops, clock buffers and logic.

Placement and Vt recover the whole 101 ps: the miss of layout run 13 at 833 ps
was a matter of the netlist built and repaired for 943 ps, and of RVT, and no
path misses by more than placement repair and Vt recover. Release 3.0 therefore
adds no register stage to the RTL: the plan's rules for cuts (no register in an
FFT stage's feedback loop or stage 1 to 3 read path, the FFT's output delay and
latency, at most four registers between the symbol-buffer read and the port, the
grid's window) hold with every count unchanged, as the specification gives them
(Schedule and latencies). Layout run 14 and its sign-off are in release_3_0.
