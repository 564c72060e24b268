Power-up state
==============

Every register of ``demod`` that drives a control output is reset synchronously
through one of the five reset synchronizers in ``demod.sv``. The synchronizers
clear asynchronously, so with the reset pins held low from power-up each domain
is in reset before the first edge of its clock. The data fields of the output
port (``out_i``, ``out_q``, ``out_weight``, ``out_carrier``) are loaded only
with a carrier and have no reset.

The sign-off's bench runs start every register at 0, which hides a reset that
the design needs but never gets. ``make power-up`` runs the locked testbench
with the registers and memory words of every unit in ``demod.sv`` drawn at
random and simulated in two states. The testbench and the synchronizers start
at 0.

Random start
------------

The units drawn are the eleven instantiated in ``demod.sv`` (``input_stage``,
``fft``, ``frame_tracker``, ``pilot_unit``, ``track_loops``, ``time_interp``,
``symbol_buffer``, ``combiner``, ``reg_port``, ``reg_file``,
``error_report``), with everything below them, the clock gate latches and the
memory models included. The list is read from ``demod.sv`` by the make target.
Each run must exit 0 and print ``BENCH PASS``. Four runs of one thread each go
at a time, and the whole target took 49 s and 54 s in two runs.

============  =====  ====  ==========  ======
Case          Grade  Seed  Result      Time
============  =====  ====  ==========  ======
reset_core    0.833  1     BENCH PASS  20 s
reset_core    0.833  2     BENCH PASS  20 s
reset_core    0.943  1     BENCH PASS  21 s
reset_core    0.943  2     BENCH PASS  21 s
reset_sample  0.833  1     BENCH PASS  9 s
reset_sample  0.833  2     BENCH PASS  9 s
reset_sample  0.943  1     BENCH PASS  11 s
reset_sample  0.943  2     BENCH PASS  8 s
reset_reg     0.833  1     BENCH PASS  10 s
reset_reg     0.833  2     BENCH PASS  8 s
reset_reg     0.943  1     BENCH PASS  11 s
reset_reg     0.943  2     BENCH PASS  8 s
workload      0.833  1     BENCH PASS  10 s
workload      0.833  2     BENCH PASS  12 s
workload      0.943  1     BENCH PASS  10 s
workload      0.943  2     BENCH PASS  10 s
============  =====  ====  ==========  ======

Grades are the core clock period in ns. No run printed an ``ERROR`` line or
fired an assertion. The drawn part runs at the simulator's plain pace, about
ten times slower than the same case in four states (1 to 2 s).

Synchronizers drawn too
-----------------------

The first trial drew the whole of ``demod``, synchronizers included.
``reset_core`` at 0.833 ns printed ``BENCH PASS``, but three immediate
assertions fired at 137 ps, the first ``clk_core`` edge
(``u_combiner.read_to_output`` and twice ``u_pilot.hold_off_range``), and the
simulator exited 1.

``reset_sync`` clears its stages on ``negedge rst_in_n``. The testbench holds
the reset pins low from time 0, so no falling edge occurs, and at the first
clock edge the second stage still holds its drawn value. The units then see the
reset released for that one edge and run from their drawn state. In silicon the
asynchronous clear is level-sensitive, so the stages are 0 before the first
edge, and the synchronizers start cleared in every run above.

Lost reset
----------

``make power-up-faults`` repeats the runs on a copy of the RTL whose output
queue (``rtl/output_queue.sv``) has lost the reset of ``write_pointer`` and
``read_pointer``. ``count`` is still reset, so the queue reads an entry that was
never written whenever the drawn pointers differ, and every carrier after it
is offset by the same amount. The same copy runs once more with every register
at 0, where it must pass. The target took 40 s and 61 s in two runs, and
``make power-up-trace`` below took 5 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Grade
     - Seed 1
     - Seed 2
     - From 0
   * - reset_core
     - 0.833
     - BENCH FAIL, 3,584 mismatches
     - BENCH FAIL, 3,584 mismatches
     - BENCH PASS
   * - reset_core
     - 0.943
     - BENCH FAIL, 3,584 mismatches
     - BENCH FAIL, 3,584 mismatches
     - BENCH PASS
   * - reset_sample
     - 0.833
     - BENCH FAIL, 4,096 mismatches
     - BENCH FAIL, 4,096 mismatches
     - BENCH PASS
   * - reset_sample
     - 0.943
     - BENCH FAIL, 4,096 mismatches
     - BENCH FAIL, 4,096 mismatches
     - BENCH PASS
   * - reset_reg
     - 0.833
     - BENCH FAIL, 4,096 mismatches
     - BENCH FAIL, 4,096 mismatches
     - BENCH PASS
   * - reset_reg
     - 0.943
     - BENCH FAIL, 4,096 mismatches
     - BENCH FAIL, 4,096 mismatches
     - BENCH PASS
   * - workload
     - 0.833
     - BENCH FAIL, 5,120 mismatches
     - BENCH FAIL, 5,120 mismatches
     - BENCH PASS
   * - workload
     - 0.943
     - BENCH FAIL, 5,120 mismatches
     - BENCH FAIL, 5,120 mismatches
     - BENCH PASS

Every carrier of every case mismatches. The first lines of ``workload`` at
0.833 ns::

  seed 1: ERROR 22027000 ps: run workload frame 0 carrier 0 (expect.hex line 1): expected
          carrier 0 i 0x1664 q 0xe986 weight 0x0019, got carrier 287 i 0x254d q 0x3e6e weight 0xebd0
  seed 2: ERROR 22027000 ps: run workload frame 0 carrier 0 (expect.hex line 1): expected
          carrier 0 i 0x1664 q 0xe986 weight 0x0019, got carrier 41 i 0x407c q 0x105b weight 0x8347

A start from 0 gives both pointers the value that the reset would, so only the
random start finds the fault.

Four-state start from X
-----------------------

``make power-up-trace`` runs ``reset_core`` on the sources in four states from
X, with a probe bound into the testbench (``tests/power_up/power_up_probe.sv``)
that prints each output group as it turns X or clears. The testbench reports
26,427 failures at 0.833 ns and 23,375 at 0.943 ns, one for each checked core
cycle before the first carrier, and the other three cases give the same counts.
Four immediate assertions fire at 137 ps (``u_symbuf.read_write_conflict``,
``u_combiner.record_overflow``, ``u_combiner.read_to_output``,
``u_combiner.u_queue.no_overflow``)::

  ERROR 13000 ps: X or Z on the output port: valid 0 carrier x i 0xxxxx q 0xxxxx weight 0xxxxx
  ERROR 26427 failures in all, 0 of them data mismatches, the first 10 shown

The synchronizers hold X until the first edge of their own clock, since the
pins are low from time 0 without a falling edge, so every unit takes an X reset
at the first ``clk_core`` edge (137 ps) and the assertions see X. The first check
of each port is at ``clk_core`` edge 17 (13,465 ps at 0.833 ns, 15,225 ps at
0.943 ns), ``clk_sample`` edge 11 (41,703 ps) and ``clk_reg`` edge 5
(42,710 ps). Every group is X from time 0 apart from ``out_ready``, which the
testbench drives, and ``scan_out``. Registers are named under
``demod_tb.dut``, edges are counted from time 0, and the valid bit is the value
after the edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Register
     - Clears at 0.833 ns
     - Clears at 0.943 ns
     - Valid bit then
   * - ``out_valid``
     - ``u_combiner.u_queue.out_valid``
     - core edge 2, 970 ps
     - core edge 2, 1,080 ps
     - ``out_valid`` 0
   * - ``reg_ack``
     - ``u_regport.reg_ack``
     - reg edge 2, 12,710 ps
     - reg edge 2, 12,710 ps
     - ``reg_ack`` 0
   * - ``out_i``, ``out_q``
     - ``u_combiner.u_queue.out_i``, ``out_q``
     - core edge 26,443, 22,026,323 ps
     - core edge 23,391, 22,056,907 ps
     - ``out_valid`` 1
   * - ``out_weight``
     - ``u_combiner.u_queue.out_weight``
     - core edge 26,443, 22,026,323 ps
     - core edge 23,391, 22,056,907 ps
     - ``out_valid`` 1
   * - ``out_carrier``
     - ``u_combiner.u_queue.out_carrier``
     - core edge 26,443, 22,026,323 ps
     - core edge 23,391, 22,056,907 ps
     - ``out_valid`` 1
   * - ``err_phase``, ``err_timing``
     - ``u_errors.err_phase``, ``err_timing``
     - sample edge 2, 5,082 ps
     - sample edge 2, 5,082 ps
     - none (``sample_run`` 0)
   * - ``reg_rdata``
     - ``u_regport.reg_rdata``
     - reg edge 1, 2,710 ps
     - reg edge 1, 2,710 ps
     - ``reg_ack`` X
   * - ``scan_out``
     - none, tied to 0 in ``demod.sv``
     - never X
     - never X
     - none

``out_valid`` and ``reg_ack`` clear by their synchronous reset at the second
edge of their clock, once the synchronizer has cleared at the first.
``err_phase`` and ``err_timing`` are loaded with 0 through their clock gate at
the second ``clk_sample`` edge, because ``u_errors.sample_run`` is 0 from the
first (``core_rst_sample_n`` clears at 137 ps on the falling edge of
``core_rst_n``). ``reg_rdata`` is loaded through its clock gate at the first
``clk_reg`` edge, while the gate's enable is still X, with
``u_regfile.read_data``, which was already 0. From the second edge the port's
reset holds it at 0.

The probe's lines for the port groups at 0.833 ns::

  PROBE clear       970 ps  core      2  sample     0  reg    0  out_valid (out_valid 0)
  PROBE clear      2710 ps  core      4  sample     1  reg    1  reg_rdata (reg_ack x)
  PROBE clear      5082 ps  core      6  sample     2  reg    1  err_phase err_timing (sample_run 0)
  PROBE clear     12710 ps  core     16  sample     3  reg    2  reg_ack (reg_ack 0)
  PROBE first output check at 13465 ps, edge 17
  PROBE clear  22026323 ps  core  26443  sample  5413  reg 2203  out_i out_q (out_valid 1)

The data fields keep their power-up value until the queue's first pop loads the
first carrier from ``g_entry[0].stored``, at the edge at which ``out_valid``
rises. They are the only groups that are X at the first checked cycle.
``out_valid``, ``reg_ack``, ``err_phase``, ``err_timing``, ``reg_rdata`` and
``scan_out`` are X-free from their first check on. The two grades differ only
in the core edge counts and times.

Earlier figure
--------------

Release 3.0 quotes 121,154 errors for ``reset_core`` from X. That figure is
reproduced at 0.833 ns with the kit's memory models unchanged, whose write ORs
the new word into the old one, so that a word that starts X stays X. The run
then also loses every frame after the first::

  ERROR 100924000 ps: run reset_core: 512 of 3584 expected carriers seen, the next is frame 1 carrier 0
  ERROR 121154 failures in all, 5 of them data mismatches, the first 10 shown

The same run at 0.943 ns gives 107,021 failures. With the corrected memory
models, which every make target writes, the counts are those of the previous
section.

What was not run
----------------

* Only seeds 1 and 2 were run, on four of the locked cases. The other cases
  and the chained runs of the sign-off were not run from a random start.
* The synchronizers are not drawn. Their level-sensitive clear is taken from
  the cell's behaviour and is not simulated.
* The netlist was not run from a random start.
* The fault copy is found only when the drawn pointers differ, which happens
  with a chance of 7 in 8 per seed. Both seeds drew different pointers.
* The values on the data fields before the first carrier are undefined in
  silicon. Beyond ``out_valid`` being low, nothing checks them.
