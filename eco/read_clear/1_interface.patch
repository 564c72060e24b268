--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -147,7 +147,13 @@
 
 An access is a four-phase handshake on ``clk_reg``. The requester drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` rises. The block performs the access in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high (for a write it reads 0). The requester then lowers ``reg_req`` and the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. An access takes about ten ``clk_reg`` cycles.
 
-``reg_rdata`` takes the data of an access at the ``clk_reg`` edge at which ``reg_ack`` rises. While ``reg_ack`` is low it shows the data of the last completed access, also while the next access is pending. A register reset clears it to 0 at the first rising edge of ``clk_reg`` while ``rst_reg_n`` is low, and it reads 0 until an access completes. A core reset leaves it unchanged.
+``reg_rdata`` takes the data of an access at the ``clk_reg`` edge at which ``reg_ack`` rises, holds it while ``reg_ack`` is high, and returns to 0 at the edge at which ``reg_ack`` falls. In every ``clk_reg`` cycle in which ``reg_ack`` is low, ``reg_rdata`` reads 0, also while an access is pending, so that a chip can OR the read data of several blocks onto one bus. The rule holds from the first rising edge of ``clk_reg`` while ``rst_reg_n`` is low on, and through each reset alone:
+
+* A register reset clears ``reg_rdata`` and ``reg_ack`` to 0 at the first rising edge of ``clk_reg`` while ``rst_reg_n`` is low, also in the middle of an access, and both stay 0 until an access completes after the reset.
+* A core reset does not change ``reg_rdata`` or ``reg_ack`` by itself. An access that is pending during it stays unacknowledged, with ``reg_rdata`` at 0, until the reset has ended; an access acknowledged before it keeps its data until ``reg_ack`` falls.
+* A sample reset does not reach the register port.
+
+In the first ``clk_reg`` cycle after each reset ends, ``reg_rdata`` reads 0 while ``reg_ack`` is low, and an access that starts in that cycle follows the same rule.
 
 Registers
 =========
