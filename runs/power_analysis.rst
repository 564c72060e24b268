Power analysis for clock gating
===============================

Release 1.1 of ``demod`` is layout run 8, the branch mask ECO on layout run 7.
Its sign-off, made by ``make signoff`` on a clean checkout of commit c20d2e9,
gives 127.17 mW on the testbench's ``workload`` run at the typical corner. Of
that, 48 mW is the fixed 4 mW that the block specification (section Power grid)
gives each of the twelve memories, and 34.23 mW is the clock pins of the
memories, which the typical-only memory views charge 1.345 pJ on each edge of
``clk_core`` whatever ``ce_in`` holds. Release 2.0 is to take out the power of
idle clocks with clock gates: one on each memory's clock, enabled by its
``ce_in`` flop, with an ICGx8DC as the leaf of the memory branch, and one on
each register bank of 8 flops or more that holds in most cycles, enabled by its
load enable.

All figures here are from run 8 and are estimates, because the memory views
are typical only and charge their clock energy on each edge.

Method
------

The figures come from two scripts, run on the sign-off folder of run 8::

   make power-breakdown THREADS=3 \
     POWER_DIR=/var/cache/demod-clean-build/signoff/demod_branch_mask/power

Their summary and check lines on run 8 (``build/power/load_duty.txt`` and
``build/power/breakdown.txt``):

.. code-block:: text

   load duty on +test=workload: 51518 edges of the core clock, 185 banks of 8 flops or more, 77 of them hold in most cycles (4593 flops)
   netlist flops mapped to a bank: 19182 of 19182
   the classes add up to the sign-off report's 127.17 mW
   clock pin power from the Liberty at 30 ps against the whole internal power of 537 registers whose other pins never toggle: 0.988 to 1.025, median 0.999
   reachable saving 29.84 mW: 127.17 mW would become 97.33 mW

``flow/power_breakdown.py`` reads the instance power table of the sign-off,
the pin activity of its gate-level ``workload`` run, its netlist and the
Liberty files that its power step read, and gives the power of each instance to
one class. The table gives one internal power per instance and cannot part the
clock pin of a register or memory from its other pins. That share is computed
from the Liberty in the way the timer of the sign-off sums it. Each internal
power group of the clock pin is taken at 30 ps of clock slew, weighted by the
probability of its condition from the static probabilities of the other pins of
the cell, and multiplied by the toggle rate of the clock pin. The rest of the
internal and switching power of the instance is its data. The sign-off keeps no
slews, and the 30 ps is assumed. On flops whose other pins never toggle, the
clock pin figure is checked against their whole internal power (the fourth
line above). A memory's clock pin is 1.345 pJ on each of 2.121 x 10^9 edges a
second, 2.85 mW. The clock tree is traced on the netlist from the three clock
ports through buffers, inverters and clock gates.

``flow/load_duty.py`` measures the load duty on the RTL, here that of commit
f9047f3, which is the function of release 1.1 with ``scan_en`` taken to every
unit and not yet used. It builds the testbench with line coverage, runs
``+test=workload`` once and divides the count of the statements that load a
register by the count of its ``always_ff`` block. Each bank thus counts against
its own clock. Registers of one block that are loaded by the same statements
equally often form one bank. The banks are mapped by their RTL names to the
flops of the netlist of the run. Verilator builds the bench here, as it does for
toggle coverage, because the build of the simulator writes no coverage counts.

Three forms can only overstate a duty, which understates a saving:

- a register loaded inside a loop, where each pass of the loop counts as a
  load (``history_write_data`` of the pilot unit, ``row`` of the symbol buffer)
- a register array written at a variable index (``records`` of the combiner,
  ``entries`` of its output queue), which is one bank loaded whenever any
  element is
- a register loaded by more than one statement, whose counts are added

The 15 gates already in release 1.1 check the method. In the RTL count, the
block of an FFT delay line runs on 36,864 of the 51,518 core edges (0.7156),
and the blocks of the eight input FIFO entries run 9,216 times in all on 11,940
edges of ``clk_sample`` (0.0965 for each entry). The gate-level activity gives
the same ratios of gated to ungated clock toggles, 0.7156 and 0.0965.

Power by class
--------------

=====================  =========  =========  =====
Class                  Instances  Run 8 mW   Share
=====================  =========  =========  =====
macro clock pin        12         34.23      26.9%
macro other pins                  0.14       0.1%
memory fixed (4 mW)               48.00      37.7%
register clock pins    19,182     19.10      15.0%
register data                     7.36       5.8%
clock gates            15         0.01       0.0%
clock tree buffers     725        8.89       7.0%
combinational          179,410    7.83       6.2%
leakage                           1.61       1.3%
total                             127.17
=====================  =========  =========  =====

The combinational instances include 116,016 fill, decap and tap cells, which
draw nothing. The groups of the sign-off report are sums of these classes, each
with the leakage of its cells. Clock (8.90 mW) is the tree and the gates,
sequential (26.46 mW) the register clock pins and data, and macro (83.92 mW)
the four memory classes. Combinational is 7.88 mW there.

Power by unit
-------------

A unit is the first level of the path of an instance. ``top`` holds the clock
tree, the memory branch trunks, and the hold, repair and port buffers that
synthesis and layout placed outside the units. The leaf and delay buffers of
each memory on the memory branch are named in its unit.

Memories (mW):

==========  =========  =====  =====  =======  =====
Unit        Clock pin  Other  Fixed  Leakage  Total
==========  =========  =====  =====  =======  =====
u_fft       19.97      0.10   28.00  0.90     48.97
u_interp    5.71       0.01   8.00   0.26     13.97
u_symbuf    5.71       0.03   8.00   0.26     13.99
u_pilot     2.85       0.01   4.00   0.13     6.99
total       34.23      0.14   48.00  1.55     83.92
==========  =========  =====  =====  =======  =====

Cells (mW):

==========  =========  ========  =====  =====  =============  =======  =====
Unit        Reg clock  Reg data  Gates  Tree   Combinational  Leakage  Total
==========  =========  ========  =====  =====  =============  =======  =====
u_fft       8.65       5.96      0.01   0.12   2.84           0.01     17.59
top         0.00       0.00      0.00   8.68   1.74           0.01     10.43
u_combiner  3.50       0.57      0.00   0.00   1.74           0.02     5.82
u_pilot     2.90       0.59      0.00   0.02   1.21           0.01     4.74
u_interp    1.67       0.05      0.00   0.04   0.15           0.01     1.92
u_symbuf    0.86       0.06      0.00   0.04   0.07           0.00     1.03
u_loops     0.94       0.00      0.00   0.00   0.00           0.00     0.94
u_input     0.22       0.11      0.00   0.00   0.08           0.00     0.41
u_tracker   0.14       0.00      0.00   0.00   0.00           0.00     0.14
u_regfile   0.11       0.00      0.00   0.00   0.00           0.00     0.11
u_errors    0.09       0.00      0.00   0.00   0.00           0.00     0.09
u_regport   0.01       0.00      0.00   0.00   0.00           0.00     0.01
total       19.10      7.36      0.01   8.89   7.83           0.06     43.25
==========  =========  ========  =====  =====  =============  =======  =====

The five reset synchronizers draw less than 0.01 mW together and are left out.

Memories
--------

The FFT holds six ``fakeram7_256x32`` and one ``fakeram7_128x64`` (stage 3),
not seven ``fakeram7_256x32``. The ``ce_in`` duty is the static probability of
the ``ce_in`` pin of the memory in the gate-level activity.

=================================  ================  ===========  =========  ======
Memory                             Cell              ``ce_in``    Clock pin  Saving
                                                     duty         mW         mW
=================================  ================  ===========  =========  ======
u_fft.u_delay1.u_ram_a0.u_macro    fakeram7_256x32   0.3578       2.85       1.84
u_fft.u_delay1.u_ram_a1.u_macro    fakeram7_256x32   0.3578       2.85       1.84
u_fft.u_delay1.u_ram_b0.u_macro    fakeram7_256x32   0.3578       2.85       1.84
u_fft.u_delay1.u_ram_b1.u_macro    fakeram7_256x32   0.3578       2.85       1.84
u_fft.u_delay2.u_ram_a.u_macro     fakeram7_256x32   0.7156       2.85       0.81
u_fft.u_delay2.u_ram_b.u_macro     fakeram7_256x32   0.7156       2.85       0.81
u_fft.u_delay3.u_ram.u_macro       fakeram7_128x64   0.7156       2.85       0.81
u_interp.u_grid_a.u_macro          fakeram_256x128   0.0465       2.85       2.73
u_interp.u_grid_b.u_macro          fakeram_256x128   0.0432       2.85       2.74
u_pilot.u_history.u_macro          fakeram7_256x256  0.0896       2.85       2.61
u_symbuf.u_bank_a.u_macro          fakeram7_256x256  0.0944       2.85       2.59
u_symbuf.u_bank_b.u_macro          fakeram7_256x256  0.0894       2.85       2.61
=================================  ================  ===========  =========  ======

Register banks
--------------

Of the 19,182 flops, 8,080 are already behind the 15 gates of release 1.1: the
delay lines of FFT stages 4 to 9 and the output delay (7,168 flops at 0.7156)
and the eight entries of the input FIFO on ``clk_sample`` (912 flops at
0.0965). Of the other banks, 185 have 8 flops or more. The 77 below, with 4,593
flops, load in fewer than half of the cycles of their clock. The rest load in at
least half of the cycles, most in every cycle, such as the FFT butterflies, the
rotators and the accumulators. The duty of ``u_errors: err_phase, err_timing``
counts against ``clk_sample`` and that of both ``u_regport`` banks against
``clk_reg``. The source is the RTL file and line of the ``always_ff`` block of
the bank.

===========  =====  ======  ===========  ======================  ========================================
Unit         Flops  Duty    Saving (mW)  Source                  Registers
===========  =====  ======  ===========  ======================  ========================================
u_combiner   120    0.0002  0.20         combiner.sv:103         records
u_combiner   11     0.0999  0.01         combiner.sv:141         next_carrier, remainder
u_combiner   24     0.0996  0.03         combiner.sv:162         carrier_phase
u_combiner   8      0.0337  0.01         combiner.sv:191         next_row
u_combiner   8      0.2505  0.01         combiner.sv:220         grid_read_address
u_combiner   112    0.0332  0.18         combiner.sv:229         row_high
u_combiner   112    0.0334  0.19         combiner.sv:229         row_low
u_combiner   178    0.2499  0.23         combiner.sv:257         slot_bank, slot_carrier, slot_index, slot_mask, slot_remainder, slot_shift, slot_weight
u_combiner   16     0.2499  0.02         combiner.sv:334         weight_value
u_combiner   9      0.2503  0.01         combiner.sv:352         read_address, read_bank
u_combiner   456    0.0994  0.68         output_queue.sv:39      u_queue: entries
u_combiner   57     0.0994  0.09         output_queue.sv:73      u_queue: out_carrier, out_i, out_q, out_weight
u_combiner   190    0.2499  0.24         quotient.sv:56          u_quotient: high_by_high, high_by_low, low_by_high, low_by_low
u_combiner   126    0.2499  0.16         quotient.sv:81          u_quotient: high_product, low_product
u_combiner   94     0.2499  0.11         quotient.sv:93          u_quotient: product
u_combiner   32     0.2499  0.04         quotient.sv:123         u_quotient: out_i, out_q
u_combiner   22     0.2499  0.03         reciprocal.sv:52        u_reciprocal: leading, mantissa
u_combiner   16     0.2499  0.02         reciprocal.sv:62        u_reciprocal: seed
u_combiner   41     0.2499  0.05         reciprocal.sv:74        u_reciprocal: check_high, check_low
u_combiner   25     0.2499  0.03         reciprocal.sv:74        u_reciprocal: error
u_combiner   22     0.2499  0.03         reciprocal.sv:90        u_reciprocal: exponent, refined
u_combiner   71     0.2499  0.09         reciprocal.sv:90        u_reciprocal: leading_delayed, part_high, part_low, part_middle
u_errors     32     0.0002  0.05         error_report.sv:69      latest_phase, latest_timing
u_errors     32     0.0002  0.05         error_report.sv:77      held_phase, held_timing
u_errors     32     0.0018  0.01         error_report.sv:94      err_phase, err_timing
u_fft        28     0.3578  0.03         delay_sram_pair.sv:98   u_delay2: captured_a
u_fft        28     0.3578  0.03         delay_sram_pair.sv:98   u_delay2: captured_b
u_fft        28     0.1789  0.04         delay_sram_quad.sv:138  u_delay1: captured_a0
u_fft        28     0.1789  0.04         delay_sram_quad.sv:138  u_delay1: captured_a1
u_fft        28     0.1789  0.04         delay_sram_quad.sv:138  u_delay1: captured_b0
u_fft        28     0.1789  0.04         delay_sram_quad.sv:138  u_delay1: captured_b1
u_fft        112    0.3578  0.12         delay_sram_row.sv:85    u_delay3: captured
u_fft        8      0.3578  0.01         fft_stage.sv:164        u_stage1.g_scale: stored_scale
u_input      8      0.1799  0.01         async_fifo.sv:148       u_fifo: read_binary, read_gray
u_input      9      0.1792  0.01         framer.sv:115           u_framer: count
u_input      36     0.0003  0.06         framer.sv:160           u_framer: frame_enable, frame_loop, frame_scale, frame_short, frame_symbol, frame_weight
u_interp     168    0.0003  0.28         time_interp.sv:74       grid_bank, grid_mask, grid_output, grid_tau, grid_theta, grid_weight, new_counts, new_symbols, old_counts, old_symbols, scale_count, symbol
u_interp     40     0.0003  0.07         time_interp.sv:125      shifts_new, shifts_old
u_interp     48     0.0013  0.08         time_interp.sv:125      fractions
u_interp     8      0.0571  0.01         time_interp.sv:150      read_row
u_interp     224    0.0564  0.35         time_interp.sv:191      row
u_loops      18     0.0097  0.03         serial_divider.sv:142   u_divider: borrow_low, difference_low
u_loops      18     0.0097  0.03         serial_divider.sv:142   u_divider: borrow_middle, difference_middle
u_loops      24     0.0097  0.04         serial_divider.sv:142   u_divider: feed
u_loops      24     0.0004  0.04         serial_divider.sv:142   u_divider: quotient
u_loops      25     0.0004  0.04         serial_divider.sv:142   u_divider: result, result_large
u_loops      224    0.0003  0.37         track_loops.sv:144      enable_tau, enable_theta, gain_tau, gain_theta, mask, phase_imag, phase_real, timing_imag, timing_real
u_loops      16     0.0004  0.03         track_loops.sv:185      partial
u_loops      62     0.0004  0.10         track_loops.sv:185      product_high, product_low, product_middle
u_loops      24     0.0008  0.04         track_loops.sv:185      ratio
u_loops      26     0.0002  0.04         track_loops.sv:185      step_tau
u_loops      26     0.0002  0.04         track_loops.sv:185      step_theta
u_loops      52     0.0007  0.08         track_loops.sv:234      active_mask, tau, theta
u_loops      32     0.0005  0.05         track_loops.sv:234      err_phase, err_timing
u_loops      48     0.0005  0.08         track_loops.sv:234      omega_tau, omega_theta
u_pilot      62     0.0564  0.10         loop_error.sv:104       u_error: carrier_imag, carrier_real
u_pilot      25     0.0564  0.04         loop_error.sv:104       u_error: carrier_offset, carrier_square
u_pilot      16     0.0282  0.02         loop_error.sv:139       u_error: imag_piece
u_pilot      16     0.0282  0.02         loop_error.sv:139       u_error: real_piece
u_pilot      8      0.0564  0.01         loop_error.sv:139       u_error: square_piece
u_pilot      74     0.0003  0.12         phase_detector.sv:140   u_detector: best_high_pair, best_low_pair, index_high_pair, index_low_pair
u_pilot      16     0.0007  0.03         pilot_unit.sv:128       hold_off
u_pilot      110    0.0003  0.18         pilot_unit.sv:152       bank, enable, good, loop_latched, mask, phase, scale_count, symbol, tau_frame, theta_frame, theta_rounded, weight
u_pilot      8      0.0053  0.01         pilot_unit.sv:330       sweep_row
u_pilot      8      0.0141  0.01         pilot_unit.sv:368       pilot_row
u_pilot      256    0.0759  0.40         pilot_unit.sv:385       history_write_data
u_pilot      104    0.0007  0.18         pilot_unit.sv:507       counts, new_counts, new_symbols, old_counts, old_symbols
u_regfile    9      0.0003  0.01         reg_file.sv:96          field_scale
u_regfile    8      0.0003  0.01         reg_file.sv:96          phase_enable, tau_gain, theta_gain, timing_enable
u_regfile    32     0.0000  0.05         reg_file.sv:157         read_data
u_regport    19     0.0002  0.00         reg_port.sv:89          access_address, access_data, access_write
u_regport    32     0.0014  0.01         reg_port.sv:97          reg_rdata
u_symbuf     8      0.1386  0.01         symbol_buffer.sv:73     address_a
u_symbuf     8      0.1347  0.01         symbol_buffer.sv:73     address_b
u_symbuf     224    0.0497  0.36         symbol_buffer.sv:126    held_a
u_symbuf     224    0.0497  0.36         symbol_buffer.sv:126    held_b
u_tracker    32     0.0003  0.05         frame_tracker.sv:113    current
===========  =====  ======  ===========  ======================  ========================================

Reachable saving
----------------

A gate stops the clock pins of its memory or bank in the cycles where its enable
is low. It takes the leaf buffers of those clock pins behind it, and they run at
the same duty while the buffers above keep the full rate. The saving of one gate
is therefore the clock pin power and the leaf buffer power times (1 - duty),
less the power of the gate itself. A leaf buffer that drives several banks is
shared by the clock pin capacitance of its loads. Each memory has a leaf buffer
of its own on the memory branch. The own power of the gate is taken from the
Liberty at its clock: its clock pin at the full rate, its gated output at the
duty into the load of its memory or bank (up to the 46 fF that the ICGx1 table
covers), its enable, the charge of its clock pin on the net above and its
leakage. That is 4 to 7 uW for an ICGx8DC and about 2 uW for an ICGx1 at the
core clock.

================  =====  ==========  =====  ========  ======
Gates on          Gates  Clock pins  Tree   Own       Saving
                         (mW)        (mW)   (mW)      (mW)
================  =====  ==========  =====  ========  ======
memories          12     22.99       0.13   0.06      23.06
register banks    77     4.94        1.97   0.13      6.78
total             89     27.93       2.10   0.19      29.84
================  =====  ==========  =====  ========  ======

With all the gates in place, the classes of run 8 would become:

=====================  =========  ===========
Class                  Run 8 mW   With gates
=====================  =========  ===========
macro clock pin        34.23      11.24
register clock pins    19.10      14.16
clock tree buffers     8.89       6.79
clock gates            0.01       0.20
other classes          64.94      64.94
total                  127.17     97.33
=====================  =========  ===========

The memory gates give 77% of the saving, and those of the grids, the pilot
history and the symbol buffer banks, with ``ce_in`` under 10%, give 13.3 mW of
it. The bank gates give 6.78 mW, of which 2.46 mW comes from the 33 banks that
load in fewer than 1% of the cycles.

Goal of release 2.0
-------------------

The goal of release 2.0 is ``power_mw`` of at most 108.1 mW on the
``workload`` run in its sign-off, 15% under the 127.2 mW of release 1.1. The
gates can reach 97.3 mW by this estimate, which leaves 10.8 mW for what it does
not count. The memory gates alone reach 104.1 mW and the bank gates alone
120.4 mW. The goal cannot be met without the memory gates.

A memory with deselect
----------------------

The 23 mW of the memory gates is a property of the typical-only views, which
charge the 1.345 pJ of the clock pin on each edge. A compiled memory with a
deselect spends no clock energy while ``ce_in`` is low, and on such views the
clock pins of the memories would draw 11.24 mW in release 1.1, whose power would
then read about 104.2 mW. The memory gates would then save only their leaf
buffers less their own power, under 0.1 mW, and release 2.0 would still come to
about 97.3 mW, but only 6.6% under that release 1.1 figure. The absolute goal
holds on either view. The 15% reduction holds only on the typical-only views,
and most of it comes from the model rather than from the gates.

Measured and estimated
----------------------

Measured: the instance powers, the pin activity and the ``ce_in`` duties from
the sign-off of run 8, and the load duty of every bank from the RTL on the
``workload`` run, which agrees with the gate-level activity for the gates of
release 1.1.

Estimated: the clock pin share of each register (Liberty at an assumed 30 ps
slew, checked to within 2.5% on idle flops), the memories' clock energy
(typical-only views), the leaf buffer share (by pin capacitance, with the
gated leaves taken to look as the present ones do), the gates' own power
(Liberty, with the enable taken to toggle as an independent signal of its
duty) and the duty of the banks named under Method, which is overstated.

Not counted: the enable multiplexers in front of the gated flops, which
synthesis may take out, the hold buffers and timing repair that the gates may
add, and any change of the upper clock tree.

Not checked: whether an ICGx8DC at the leaf of the memory branch keeps the
memories' clock advance of 50 ps at FF from the run record Memory clock branch
(design review item DR7), whether the enable of each bank meets the setup of
its gate at SS, and the split of banks that load a slice at a time
(``row`` of the symbol buffer, ``history_write_data``), whose slices each hold
for longer than the bank does.
