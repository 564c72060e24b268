--- a/tests/regport/regport_tb.sv
+++ b/tests/regport/regport_tb.sv
@@ -5,9 +5,10 @@
   localparam real SAMPLE_PERIOD = 4.069;
   localparam real REG_PERIOD = 10.0;
   localparam real DRIVE = 0.1;
-  localparam int ACCESSES = 9;
+  localparam int ACCESSES = 26;
   localparam int ACK_TIMEOUT = 40;
   localparam int REPORT_LIMIT = 10;
+  localparam int CORE_RESET_CYCLES = 96;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_SCALE = 8'h01;
@@ -17,6 +18,7 @@
   localparam logic [9:0] WEIGHT_VALUE = 10'h02A;
   localparam logic [9:0] WEIGHT_AGAIN = 10'h015;
   localparam logic [31:0] SCALE_RESET = 32'h0000_001F;
+  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0010;
 
   // clocks and resets
   logic clk_core = 1'b0;
@@ -142,9 +144,11 @@
 
   initial begin
     bit reset_at_edge;
+    bit core_reset_at_edge;
     forever begin
       @(posedge clk_reg);
       reset_at_edge = !rst_reg_n;
+      core_reset_at_edge = !rst_core_n;
       #(DRIVE);
 
       if (reset_at_edge) begin
@@ -153,23 +157,40 @@
 
       if (checking) begin
         if (reset_at_edge) begin
+          // A register reset drops the pending access, so a reg_ack after it with no new request fails.
           held_data = '0;
+          access_open = 1'b0;
           if (reg_rdata !== held_data) begin
             fail($sformatf("reg_rdata 0x%08h at an edge with rst_reg_n low, expected 0", reg_rdata));
           end
+          if (reg_ack !== 1'b0) begin
+            fail($sformatf("reg_ack %b at an edge with rst_reg_n low, expected 0", reg_ack));
+          end
         end else if (reg_ack === 1'b1 && !ack_before) begin
           if (!access_open) begin
             fail("reg_ack rose with no access pending");
           end
+          if (core_reset_at_edge) begin
+            fail("reg_ack rose during a core reset");
+          end
           held_data = access_result;
           access_open = 1'b0;
           completed++;
           if (reg_rdata !== held_data) begin
             fail($sformatf("reg_rdata 0x%08h with the rise of reg_ack, expected 0x%08h", reg_rdata, held_data));
           end
-        end else if (reg_rdata !== held_data) begin
-          fail($sformatf("reg_rdata changed to 0x%08h outside the rise of reg_ack, expected 0x%08h held",
-                         reg_rdata, held_data));
+        end else if (reg_ack === 1'b1) begin
+          if (reg_rdata !== held_data) begin
+            fail($sformatf("reg_rdata changed to 0x%08h outside the rise of reg_ack, expected 0x%08h held",
+                           reg_rdata, held_data));
+          end
+        end else begin
+          held_data = '0;
+          if (reg_rdata !== held_data && ack_before) begin
+            fail($sformatf("reg_rdata 0x%08h while reg_ack is low (at its fall), expected 0", reg_rdata));
+          end else if (reg_rdata !== held_data) begin
+            fail($sformatf("reg_rdata 0x%08h while reg_ack is low, expected 0", reg_rdata));
+          end
         end
         if ($isunknown(reg_ack)) begin
           fail("X or Z on reg_ack");
@@ -180,18 +201,18 @@
   end
 
   // four-phase access, from request to the fall of reg_ack
-  task automatic access(input logic [7:0] address, input bit write, input logic [9:0] data,
-                        input logic [31:0] result);
-    int waited;
-
-    @(posedge clk_reg);
-    #(DRIVE);
+  task automatic start_access(input logic [7:0] address, input bit write, input logic [9:0] data,
+                              input logic [31:0] result);
     reg_addr = address;
     reg_we = write;
     reg_wdata = write ? {22'd0, data} : '1;
     access_result = result;
     access_open = 1'b1;
     reg_req = 1'b1;
+  endtask
+
+  task automatic await_ack(input logic [7:0] address);
+    int waited;
 
     waited = 0;
     do begin
@@ -202,14 +223,37 @@
         finish_run();
       end
     end while (reg_ack !== 1'b1);
-    reg_req = 1'b0;
+  endtask
 
+  task automatic await_release(input logic [7:0] address);
+    int waited;
+
+    waited = 0;
     do begin
       @(posedge clk_reg);
       #(DRIVE);
+      if (++waited > ACK_TIMEOUT) begin
+        fail($sformatf("reg_ack still high %0d clk_reg cycles after the request to 0x%02h fell", ACK_TIMEOUT,
+                       address));
+        finish_run();
+      end
     end while (reg_ack !== 1'b0);
   endtask
 
+  task automatic finish_access(input logic [7:0] address);
+    await_ack(address);
+    reg_req = 1'b0;
+    await_release(address);
+  endtask
+
+  task automatic access(input logic [7:0] address, input bit write, input logic [9:0] data,
+                        input logic [31:0] result);
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(address, write, data, result);
+    finish_access(address);
+  endtask
+
   task automatic idle(input int cycles);
     repeat (cycles) @(posedge clk_reg);
   endtask
@@ -222,6 +266,63 @@
     access(address, 1'b0, '0, expected);
   endtask
 
+  // back to back, with the request raised in the cycle in which reg_ack is first seen low
+  task automatic write_next(input logic [7:0] address, input logic [9:0] data);
+    start_access(address, 1'b1, data, '0);
+    finish_access(address);
+  endtask
+
+  task automatic read_next(input logic [7:0] address, input logic [31:0] expected);
+    start_access(address, 1'b0, '0, expected);
+    finish_access(address);
+  endtask
+
+  // reset pulses, each released just after an edge of its own clock
+  task automatic pulse_core_reset();
+    @(posedge clk_core);
+    #(DRIVE);
+    rst_core_n = 1'b0;
+    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
+    #(DRIVE);
+    rst_core_n = 1'b1;
+  endtask
+
+  task automatic pulse_sample_reset();
+    @(posedge clk_sample);
+    #(DRIVE);
+    rst_sample_n = 1'b0;
+    repeat (8) @(posedge clk_sample);
+    #(DRIVE);
+    rst_sample_n = 1'b1;
+  endtask
+
+  // A reset pulse that overlaps an access is driven from a separate process, which starts when its
+  // flag is set and clears the flag when done. The main sequence holds no fork, because the coverage
+  // build splits that block into several functions and loses the join state of the fork.
+  bit core_reset_running = 1'b0;
+  bit sample_reset_running = 1'b0;
+
+  initial forever begin
+    wait (core_reset_running);
+    pulse_core_reset();
+    core_reset_running = 1'b0;
+  end
+
+  initial forever begin
+    wait (sample_reset_running);
+    pulse_sample_reset();
+    sample_reset_running = 1'b0;
+  end
+
+  // The requester is reset along with the port, so reg_req falls with rst_reg_n.
+  task automatic pulse_register_reset();
+    reg_req = 1'b0;
+    rst_reg_n = 1'b0;
+    idle(3);
+    #(DRIVE);
+    rst_reg_n = 1'b1;
+  endtask
+
   // watchdog
   initial begin
     #20us;
@@ -290,6 +391,77 @@
     read_register(ADDRESS_WEIGHT, {22'd0, WEIGHT_AGAIN});
     idle(3);
 
+    // back to back
+    write_register(ADDRESS_SCALE, SCALE_VALUE);
+    read_next(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
+    read_next(ADDRESS_ID, IDENTIFIER);
+    write_next(ADDRESS_WEIGHT, WEIGHT_VALUE);
+    read_next(ADDRESS_WEIGHT, {22'd0, WEIGHT_VALUE});
+    idle(3);
+
+    // Assert the core reset before the request reaches the core, so the read is pending all through
+    // the reset and must complete on the reset value.
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(ADDRESS_SCALE, 1'b0, '0, SCALE_RESET);
+    pulse_core_reset();
+    finish_access(ADDRESS_SCALE);
+    idle(3);
+
+    // core reset alone, then a read in the first clk_reg cycle after it
+    write_register(ADDRESS_WEIGHT, WEIGHT_VALUE);
+    idle(3);
+    pulse_core_reset();
+    read_register(ADDRESS_WEIGHT, WEIGHT_RESET);
+    idle(3);
+
+    // core reset while reg_ack is high
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(ADDRESS_ID, 1'b0, '0, IDENTIFIER);
+    await_ack(ADDRESS_ID);
+    reg_req = 1'b0;
+    core_reset_running = 1'b1;
+    await_release(ADDRESS_ID);
+    wait (!core_reset_running);
+    read_register(ADDRESS_SCALE, SCALE_RESET);
+    idle(3);
+
+    // register reset while a read is pending, then an access in the first clk_reg cycle after it
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(ADDRESS_ID, 1'b0, '0, IDENTIFIER);
+    @(posedge clk_reg);
+    #(DRIVE);
+    pulse_register_reset();
+    write_register(ADDRESS_SCALE, SCALE_VALUE);
+    read_next(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
+    idle(3);
+
+    // register reset while reg_ack is high, then an access in the first clk_reg cycle after it
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(ADDRESS_SCALE, 1'b0, '0, {22'd0, SCALE_VALUE});
+    await_ack(ADDRESS_SCALE);
+    pulse_register_reset();
+    read_register(ADDRESS_ID, IDENTIFIER);
+    idle(3);
+
+    // sample reset in the middle of a read
+    @(posedge clk_reg);
+    #(DRIVE);
+    start_access(ADDRESS_WEIGHT, 1'b0, '0, WEIGHT_RESET);
+    sample_reset_running = 1'b1;
+    finish_access(ADDRESS_WEIGHT);
+    wait (!sample_reset_running);
+    idle(3);
+
+    // sample reset alone, then an access in the first clk_reg cycle after it
+    pulse_sample_reset();
+    write_register(ADDRESS_WEIGHT, WEIGHT_AGAIN);
+    read_next(ADDRESS_WEIGHT, {22'd0, WEIGHT_AGAIN});
+    idle(3);
+
     if (completed != ACCESSES) begin
       fail($sformatf("%0d accesses completed, expected %0d", completed, ACCESSES));
     end
