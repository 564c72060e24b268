--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -101,17 +101,21 @@
     access_data <= data_pin;
   end
 
+  // read data reads 0 while reg_ack is low, so it is cleared at the edge where reg_ack falls
   logic read_clk;
+  logic read_clear;
+
+  assign read_clear = reg_ack & !request_pin;
 
   clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (complete || !rst_n),
+    .enable      (complete || !rst_n || read_clear),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
 
   always_ff @(posedge read_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !complete) begin
       reg_rdata <= 32'd0;
     end else begin
       reg_rdata <= read_data;
