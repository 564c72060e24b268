======================
Guinet-DEMOD interface
======================

This document specifies what is seen at the ports and registers of ``demod``. Numbers and formats of the data path are in the block specification.

Ports
=====

Every input is registered at the pin and every output is driven from a flip-flop, with one exception: ``out_ready`` enters the next state of ``out_valid`` directly, so that a carrier is never repeated or lost (see Output port).

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Dir
     - Clock
     - Function
   * - west
     - ``in_data``
     - 128
     - in
     - ``clk_sample``
     - four branches of I and Q, branch ``b`` in bits ``32b + 31`` to ``32b``, I in the lower half; with ``WORD_BITS`` at 14 the two lowest bits of each field are not used
   * - west
     - ``in_valid``
     - 1
     - in
     - ``clk_sample``
     - sample valid, low during the cyclic prefix
   * - west
     - ``in_sym_start``
     - 1
     - in
     - ``clk_sample``
     - first useful sample of a symbol (read only with ``in_valid``)
   * - west
     - ``err_phase``, ``err_timing``
     - 16 each
     - out
     - ``clk_sample``
     - phase and timing drift reports
   * - west
     - ``clk_sample``, ``rst_sample_n``
     - 1 each
     - in
     -
     - sample clock and its reset
   * - east
     - ``out_i``, ``out_q``
     - 16 each
     - out
     - ``clk_core``
     - combined carrier, 13 fractional bits
   * - east
     - ``out_weight``
     - 16
     - out
     - ``clk_core``
     - weight sum, shifted by ``WEIGHT.SHIFT`` and saturated
   * - east
     - ``out_carrier``
     - 9
     - out
     - ``clk_core``
     - carrier index ``k``
   * - east
     - ``out_valid``
     - 1
     - out
     - ``clk_core``
     - output valid
   * - east
     - ``out_ready``
     - 1
     - in
     - ``clk_core``
     - receiver ready
   * - south
     - ``reg_addr``
     - 8
     - in
     - ``clk_reg``
     - register word address
   * - south
     - ``reg_wdata``, ``reg_rdata``
     - 32 each
     - in, out
     - ``clk_reg``
     - write and read data
   * - south
     - ``reg_we``
     - 1
     - in
     - ``clk_reg``
     - write when high, read when low
   * - south
     - ``reg_req``, ``reg_ack``
     - 1 each
     - in, out
     - ``clk_reg``
     - four-phase request and acknowledge
   * - south
     - ``clk_reg``, ``rst_reg_n``
     - 1 each
     - in
     -
     - register clock and its reset
   * - north
     - ``clk_core``, ``rst_core_n``
     - 1 each
     - in
     -
     - core clock and its reset
   * - north
     - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     -
     - scan shift enable and test mode; ``scan_en`` is 0 in functional operation, and ``scan_mode`` at 1 bypasses the reset synchronizers
   * - north
     - ``scan_in``, ``scan_out``
     - 12 each
     - in, out
     -
     - scan chain ends

Sample input
============

One sample of the four branches is presented in each ``clk_sample`` cycle with ``in_valid`` high. ``in_sym_start`` marks the first of the 512 useful samples of a symbol. The front end keeps ``in_valid`` low during the cyclic prefix of at least 64 samples. Framing, early and missing starts and the short-period flag are specified in the block specification (Framing).

Error reports
=============

``err_phase`` and ``err_timing`` are driven by ``clk_sample`` registers. They change together, at most once per frame, within four ``clk_sample`` cycles after the loop update in the core domain, through a request and acknowledge handshake whose data is held stable while it crosses. Their formats are in the block specification (Tracking loops). Both are 0 after a core reset or a sample reset until the next update.

Output port
===========

A carrier is transferred in a ``clk_core`` cycle in which ``out_valid`` and ``out_ready`` are both high. ``out_valid`` stays high with stable data until the transfer. After a transfer ``out_valid`` is low for at least one cycle, which one carrier every four cycles allows. A receiver may raise ``out_ready`` before or after ``out_valid``. Carriers of a frame leave in order ``k`` = 0 to 511, and frames in order. The stall budget and the overrun rule are in the block specification (Output flow).

Register port
=============

An access is a four-phase handshake on ``clk_reg``. The requester drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` rises. The block performs the access in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high (for a write it reads 0). The requester then lowers ``reg_req`` and the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. Outside a core reset, ``reg_ack`` rises within six ``clk_reg`` cycles after ``reg_req`` rises and falls within two after ``reg_req`` falls.

``reg_rdata`` takes the data of an access at the ``clk_reg`` edge at which ``reg_ack`` rises, holds it while ``reg_ack`` is high, and returns to 0 at the edge at which ``reg_ack`` falls. In every ``clk_reg`` cycle in which ``reg_ack`` is low, ``reg_rdata`` reads 0, also while an access is pending, so that a chip can OR the read data of several blocks onto one bus. The rule holds from the first rising edge of ``clk_reg`` while ``rst_reg_n`` is low on, and through each reset alone:

* A register reset clears ``reg_rdata`` and ``reg_ack`` to 0 at the first rising edge of ``clk_reg`` while ``rst_reg_n`` is low, also in the middle of an access, and both stay 0 until an access completes after the reset.
* A core reset does not change ``reg_rdata`` or ``reg_ack`` by itself. An access that is pending during it stays unacknowledged, with ``reg_rdata`` at 0, until the reset has ended; an access acknowledged before it keeps its data until ``reg_ack`` falls.
* A sample reset does not reach the register port.

In the first ``clk_reg`` cycle after each reset ends, ``reg_rdata`` reads 0 while ``reg_ack`` is low, and an access that starts in that cycle follows the same rule.

Registers
=========

Addresses are word addresses. Reserved bits read 0 and addresses not listed read 0 and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44454D44
     - block identifier
   * - 0x01
     - ``SCALE``
     - RW
     - 0x01F
     - bits 8:0, bit ``s - 1`` halves FFT stage ``s``
   * - 0x02
     - ``LOOP``
     - RW
     - 0x322
     - bits 2:0 ``g_theta``, bits 6:4 ``g_tau``, bit 8 phase loop enable, bit 9 timing loop enable
   * - 0x03
     - ``WEIGHT``
     - RW
     - 0x10
     - bits 5:0 ``SHIFT`` of ``out_weight``
   * - 0x04
     - ``STATUS``
     - W1C, RO
     - 0
     - sticky, write 1 to clear: bit 0 ``EARLY_START``, bit 1 ``SHORT_PERIOD``, bit 2 ``SAMPLE_CUT``, bit 3 ``OVERRUN``, bit 4 ``REALIGNED``; read-only: bit 8 ``WARM`` (every ``cnt(q)`` is 2)
   * - 0x05
     - ``COUNT``
     - RO
     - 0
     - bits 7:0 live symbol number ``N``, bits 9:8 live pilot phase ``P``, bits 31:16 output frames, each counted when it is decided to be output, before its carrier 0 leaves, also if an overrun later cuts or drops it (wraps)
   * - 0x06
     - ``THETA``
     - RO
     - 0
     - bits 23:0 ``theta``
   * - 0x07
     - ``TAU``
     - RO
     - 0
     - bits 23:0 ``tau``
   * - 0x08
     - ``OMEGA_THETA``
     - RO
     - 0
     - bits 23:0 ``omega_theta``
   * - 0x09
     - ``OMEGA_TAU``
     - RO
     - 0
     - bits 23:0 ``omega_tau``
   * - 0x0A
     - ``BRANCH``
     - RW, RO
     - 0xF0F
     - bits 3:0 ``ENABLE``, branch ``b`` in bit ``b``; read-only: bits 11:8 ``ACTIVE``, the effective branch mask of the last frame whose loop update is done

``SCALE``, ``LOOP``, ``WEIGHT`` and ``BRANCH.ENABLE`` are frame fields. They are latched at each accepted start and travel with the frame, so a write takes effect from the next accepted start and never splits a frame. The cycle of a write is the core cycle in which the block performs it, and a start accepted in the next core cycle already takes the new value.

A branch whose ``ENABLE`` bit is 0 is left out of the pilot phase decision, the loop errors and the combined carrier. A branch that is enabled again joins the loop errors and the combined carrier only after a hold-off of eight good frames, and ``ACTIVE`` shows when it has. With ``ENABLE`` at 0 every carrier is output as 0 with ``out_weight`` 0 and the loops coast. The block specification gives the rules (Branch mask). At the reset value every branch is combined, and the block behaves exactly as it would without the mask.

Requests that meet
==================

* A status event and a write of 1 to the same ``STATUS`` bit in the same cycle leave the bit set, so no event is lost.
* A read of a live register (``COUNT``, ``THETA``, ``TAU``, ``OMEGA_*``, ``BRANCH.ACTIVE``) returns its value in the core cycle of the access. A loop update in the same cycle is seen by the next read.
* A write to a frame field in the cycle of an accepted start takes effect from the following start.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - The whole data path, the loops, the registers and the history restart. The FIFO and the register and error-report crossings are held in reset. ``out_valid`` is 0. A register access that is pending or arrives during the reset is not acknowledged until the reset ends, and then completes on the reset values. Carriers transferred before the reset stand, and no further carrier of an interrupted frame is offered, whether the frame was being combined or its channel estimate was still being built. An error report that has not reached ``err_phase`` and ``err_timing`` is dropped. Output resumes after the warm-up with carrier 0 of the next output frame. ``BRANCH`` reads 0xF0F: every branch is enabled and none is held off.
   * - ``rst_sample_n``
     - Input capture, the FIFO and the error-report crossing are held in reset. ``err_phase`` and ``err_timing`` read 0, and a loop update that falls during the reset is not shown, so they stay 0 until the next update. Samples are not captured. An open frame is completed with zeros and marked bad. After the reset, the next start that arrives once the zero fill has closed the open frame is accepted as usual, and a start during the fill is an early start of that frame.
   * - ``rst_reg_n``
     - The register port and its crossing are held in reset and ``reg_ack`` is 0. A pending access is dropped and has no effect, unless the core has performed it before the reset began. A request that is still high when the reset ends is taken as a new access. The core domain is not affected.

An access may start in the first ``clk_reg`` cycle after ``rst_reg_n`` rises, and in the first cycle after ``rst_core_n`` rises it is acknowledged normally.

In functional use each pin may fall at any time and for any length, because its synchronizer holds the reset for at least two edges of every clock that it reaches. With ``scan_mode`` at 1 the pins act directly on flops that reset synchronously, so a pin must then be held low for at least two cycles of the slowest clock that its reset reaches: 20 ns (two ``clk_reg`` cycles) for ``rst_core_n``, which also resets the crossings into the sample and register domains, two ``clk_sample`` cycles for ``rst_sample_n`` and two ``clk_reg`` cycles for ``rst_reg_n``, which also stops the core from taking register accesses. A shorter pulse can miss a clock edge and leave a crossing half reset.

After power-up
--------------

With the reset pins held low from power-up, each synchronizer clears at once, so every domain is in reset before the first edge of its clock. The outputs take the values below at the edges given, counted from power-up while the pin is low, and hold them after the reset ends until the port's first transfer or, for the error reports, the first update.

.. list-table::
   :header-rows: 1

   * - Output
     - Between power-up and the first transfer
   * - ``out_valid``
     - 0 from the first ``clk_core`` edge
   * - ``out_i``, ``out_q``, ``out_weight``, ``out_carrier``
     - undefined until the first carrier is loaded, at the edge at which ``out_valid`` first rises, because the port registers have no reset (X in a four-state simulation)
   * - ``err_phase``, ``err_timing``
     - 0 from the second ``clk_sample`` edge, while ``rst_sample_n`` or ``rst_core_n`` is low
   * - ``reg_ack``, ``reg_rdata``
     - 0 from the first ``clk_reg`` edge
   * - ``scan_out``
     - no meaning in functional operation

After a later reset ``out_valid`` is 0 and the data fields are undefined until it rises again. A receiver must read them only in a transfer.

In a simulation that starts every register at X and holds the pins low from time 0, the synchronizers see no falling edge and clear only at the first edge of their own clock. ``out_valid`` and ``reg_ack`` are then 0 from the second edge of their clock, and the units take an X reset at the first ``clk_core`` edge.
