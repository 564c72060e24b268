diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index 004acdf..6cddae5 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -10,6 +10,7 @@ module combiner #(
   input  logic [23:0]  grid_theta,
   input  logic [23:0]  grid_tau,
   input  logic [5:0]   grid_weight,
+  input  logic [3:0]   grid_mask,
 
   output logic         grid_read_en,
   output logic         grid_read_bank,
@@ -57,6 +58,7 @@ module combiner #(
 
   // frame records
   typedef struct packed {
+    logic [3:0]  mask;
     logic        grid_bank;
     logic        buffer_bank;
     logic [23:0] theta;
@@ -75,7 +77,8 @@ module combiner #(
   logic       finish;
   logic       drop;
 
-  assign incoming = '{grid_bank: grid_bank, buffer_bank: stored_bank, theta: grid_theta, tau: grid_tau, shift: grid_weight};
+  assign incoming = '{mask: grid_mask, grid_bank: grid_bank, buffer_bank: stored_bank, theta: grid_theta, tau: grid_tau,
+                      shift: grid_weight};
   assign head = records[record_read];
   assign record_push = grid_ready && grid_output;
   assign record_pop = finish || drop;
@@ -236,6 +239,7 @@ module combiner #(
   logic [8:0]  slot_carrier [6];
   logic [9:0]  slot_index [5];
   logic [1:0]  slot_remainder;
+  logic [3:0]  slot_mask;
   logic [1:0]  slot_bank;
   logic [5:0]  slot_shift [3];
   logic [15:0] slot_weight [3:5];
@@ -254,6 +258,7 @@ module combiner #(
       slot_carrier[0] <= next_carrier;
       slot_index[0] <= carrier_phase[23:14];
       slot_remainder <= grid_remainder;
+      slot_mask <= head.mask;
       slot_bank <= {slot_bank[0], head.buffer_bank};
       slot_shift[0] <= head.shift;
       for (int j = 1; j < 6; j++) begin
@@ -278,8 +283,10 @@ module combiner #(
   logic [W-1:0] estimate_i;
   logic [W-1:0] estimate_q;
 
-  assign low_field = row_low[32*phase +: 32];
-  assign high_field = row_high[32*phase +: 32];
+  // a branch outside the mask gets H = 0. the mask comes from the slot, not the record, because
+  // the next frame's record is already at the head while carrier 511 is interpolated.
+  assign low_field = row_low[32*phase +: 32] & {32{slot_mask[phase]}};
+  assign high_field = row_high[32*phase +: 32] & {32{slot_mask[phase]}};
 
   frequency_interp #(
     .W (W)
diff --git a/rtl/demod.sv b/rtl/demod.sv
index fbbe550..22fd0a4 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -97,6 +97,7 @@ module demod (
   logic [8:0]   desc_scale;
   logic [9:0]   desc_loop;
   logic [5:0]   desc_weight;
+  logic [3:0]   desc_enable;
   logic         early_start;
   logic         short_period;
   logic         sample_cut;
@@ -105,6 +106,7 @@ module demod (
   logic [8:0]   field_scale;
   logic [9:0]   field_loop;
   logic [5:0]   field_weight;
+  logic [3:0]   field_enable;
   logic         realign_valid;
   logic [1:0]   realign_offset;
 
@@ -123,6 +125,7 @@ module demod (
     .field_scale(field_scale),
     .field_loop(field_loop),
     .field_weight(field_weight),
+    .field_enable(field_enable),
     .realign_valid(realign_valid),
     .realign_offset(realign_offset),
     .sample_valid(sample_valid),
@@ -136,6 +139,7 @@ module demod (
     .desc_scale(desc_scale),
     .desc_loop(desc_loop),
     .desc_weight(desc_weight),
+    .desc_enable(desc_enable),
     .early_start(early_start),
     .short_period(short_period),
     .sample_cut(sample_cut),
@@ -175,6 +179,7 @@ module demod (
   logic [8:0] frame_scale;
   logic [9:0] frame_loop;
   logic [5:0] frame_weight;
+  logic [3:0] frame_enable;
   logic       frame_bank;
 
   frame_tracker u_tracker (
@@ -187,6 +192,7 @@ module demod (
     .desc_scale(desc_scale),
     .desc_loop(desc_loop),
     .desc_weight(desc_weight),
+    .desc_enable(desc_enable),
     .realign_valid(realign_valid),
     .realign_offset(realign_offset),
     .fft_valid(fft_valid),
@@ -200,6 +206,7 @@ module demod (
     .frame_scale(frame_scale),
     .frame_loop(frame_loop),
     .frame_weight(frame_weight),
+    .frame_enable(frame_enable),
     .frame_bank(frame_bank)
   );
 
@@ -211,6 +218,8 @@ module demod (
   logic                        loop_request;
   logic                        loop_update;
   logic [9:0]                  loop_field;
+  logic [3:0]                  loop_mask;
+  logic [3:0]                  active_mask;
   logic [PHASE_SUM_BITS-1:0]   loop_phase_imag;
   logic [PHASE_SUM_BITS-1:0]   loop_phase_real;
   logic [TIMING_IMAG_BITS-1:0] loop_timing_imag;
@@ -223,6 +232,7 @@ module demod (
   logic [23:0]                 ready_theta;
   logic [23:0]                 ready_tau;
   logic [5:0]                  ready_weight;
+  logic [3:0]                  ready_mask;
   logic [31:0]                 ready_new_symbols;
   logic [31:0]                 ready_old_symbols;
   logic [15:0]                 ready_new_counts;
@@ -253,6 +263,7 @@ module demod (
     .frame_scale(frame_scale),
     .frame_loop(frame_loop),
     .frame_weight(frame_weight),
+    .frame_enable(frame_enable),
     .frame_bank(frame_bank),
     .theta(theta),
     .tau(tau),
@@ -261,6 +272,7 @@ module demod (
     .loop_request(loop_request),
     .loop_update(loop_update),
     .loop_field(loop_field),
+    .loop_mask(loop_mask),
     .loop_phase_imag(loop_phase_imag),
     .loop_phase_real(loop_phase_real),
     .loop_timing_imag(loop_timing_imag),
@@ -273,6 +285,7 @@ module demod (
     .ready_theta(ready_theta),
     .ready_tau(ready_tau),
     .ready_weight(ready_weight),
+    .ready_mask(ready_mask),
     .ready_new_symbols(ready_new_symbols),
     .ready_old_symbols(ready_old_symbols),
     .ready_new_counts(ready_new_counts),
@@ -298,6 +311,7 @@ module demod (
     .loop_request(loop_request),
     .loop_update(loop_update),
     .loop_field(loop_field),
+    .loop_mask(loop_mask),
     .loop_phase_imag(loop_phase_imag),
     .loop_phase_real(loop_phase_real),
     .loop_timing_imag(loop_timing_imag),
@@ -306,6 +320,7 @@ module demod (
     .tau(tau),
     .omega_theta(omega_theta),
     .omega_tau(omega_tau),
+    .active_mask(active_mask),
     .busy(),
     .report_valid(report_valid),
     .err_phase(report_phase),
@@ -319,6 +334,7 @@ module demod (
   logic [23:0]  grid_theta;
   logic [23:0]  grid_tau;
   logic [5:0]   grid_weight;
+  logic [3:0]   grid_mask;
   logic         grid_read_en;
   logic         grid_read_bank;
   logic [7:0]   grid_read_address;
@@ -338,6 +354,7 @@ module demod (
     .ready_theta(ready_theta),
     .ready_tau(ready_tau),
     .ready_weight(ready_weight),
+    .ready_mask(ready_mask),
     .ready_new_symbols(ready_new_symbols),
     .ready_old_symbols(ready_old_symbols),
     .ready_new_counts(ready_new_counts),
@@ -352,6 +369,7 @@ module demod (
     .grid_theta(grid_theta),
     .grid_tau(grid_tau),
     .grid_weight(grid_weight),
+    .grid_mask(grid_mask),
     .grid_read_en(grid_read_en),
     .grid_read_bank(grid_read_bank),
     .grid_read_address(grid_read_address),
@@ -395,6 +413,7 @@ module demod (
     .grid_theta(grid_theta),
     .grid_tau(grid_tau),
     .grid_weight(grid_weight),
+    .grid_mask(grid_mask),
     .grid_read_en(grid_read_en),
     .grid_read_bank(grid_read_bank),
     .grid_read_address(grid_read_address),
@@ -465,9 +484,11 @@ module demod (
     .tau(tau),
     .omega_theta(omega_theta),
     .omega_tau(omega_tau),
+    .active_mask(active_mask),
     .field_scale(field_scale),
     .field_loop(field_loop),
-    .field_weight(field_weight)
+    .field_weight(field_weight),
+    .field_enable(field_enable)
   );
 
   // error reports toward the front end
diff --git a/rtl/frame_tracker.sv b/rtl/frame_tracker.sv
index 0d177b6..af7ecd1 100644
--- a/rtl/frame_tracker.sv
+++ b/rtl/frame_tracker.sv
@@ -9,6 +9,7 @@ module frame_tracker (
   input  logic [8:0]  desc_scale,
   input  logic [9:0]  desc_loop,
   input  logic [5:0]  desc_weight,
+  input  logic [3:0]  desc_enable,
 
   input  logic        realign_valid,
   input  logic [1:0]  realign_offset,
@@ -25,10 +26,12 @@ module frame_tracker (
   output logic [8:0]  frame_scale,
   output logic [9:0]  frame_loop,
   output logic [5:0]  frame_weight,
+  output logic [3:0]  frame_enable,
   output logic        frame_bank
 );
 
   typedef struct packed {
+    logic [3:0] enable;
     logic [7:0] symbol;
     logic [1:0] phase;
     logic       bad;
@@ -58,6 +61,7 @@ module frame_tracker (
     incoming.scale = desc_scale;
     incoming.loop = desc_loop;
     incoming.weight = desc_weight;
+    incoming.enable = desc_enable;
     head = queue[0];
     head.phase = queue[0].phase + phase_step;
     second = queue[1];
@@ -139,6 +143,7 @@ module frame_tracker (
   assign frame_scale = shown.scale;
   assign frame_loop = shown.loop;
   assign frame_weight = shown.weight;
+  assign frame_enable = shown.enable;
   assign frame_bank = bank;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/framer.sv b/rtl/framer.sv
index 1e6d3c7..9a3bfdd 100644
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -15,6 +15,7 @@ module framer #(
   input  logic [8:0]    field_scale,
   input  logic [9:0]    field_loop,
   input  logic [5:0]    field_weight,
+  input  logic [3:0]    field_enable,
 
   input  logic          realign_valid,
   input  logic [1:0]    realign_offset,
@@ -33,6 +34,7 @@ module framer #(
   output logic [8:0]    desc_scale,
   output logic [9:0]    desc_loop,
   output logic [5:0]    desc_weight,
+  output logic [3:0]    desc_enable,
 
   // status
   output logic          early_start,
@@ -62,6 +64,7 @@ module framer #(
   logic [8:0] frame_scale;
   logic [9:0] frame_loop;
   logic [5:0] frame_weight;
+  logic [3:0] frame_enable;
 
   // framing decision at branch 0
   logic begin_entry;
@@ -161,6 +164,7 @@ module framer #(
       frame_scale <= field_scale;
       frame_loop <= field_loop;
       frame_weight <= field_weight;
+      frame_enable <= field_enable;
     end
   end
 
@@ -221,5 +225,6 @@ module framer #(
   assign desc_scale = frame_scale;
   assign desc_loop = frame_loop;
   assign desc_weight = frame_weight;
+  assign desc_enable = frame_enable;
 
 endmodule
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index 6b559b0..c87a8a2 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -16,6 +16,7 @@ module input_stage #(
   input  logic [8:0]    field_scale,
   input  logic [9:0]    field_loop,
   input  logic [5:0]    field_weight,
+  input  logic [3:0]    field_enable,
 
   input  logic          realign_valid,
   input  logic [1:0]    realign_offset,
@@ -32,6 +33,7 @@ module input_stage #(
   output logic [8:0]    desc_scale,
   output logic [9:0]    desc_loop,
   output logic [5:0]    desc_weight,
+  output logic [3:0]    desc_enable,
 
   output logic          early_start,
   output logic          short_period,
@@ -92,6 +94,7 @@ module input_stage #(
     .field_scale(field_scale),
     .field_loop(field_loop),
     .field_weight(field_weight),
+    .field_enable(field_enable),
     .realign_valid(realign_valid),
     .realign_offset(realign_offset),
     .sample_valid(sample_valid),
@@ -105,6 +108,7 @@ module input_stage #(
     .desc_scale(desc_scale),
     .desc_loop(desc_loop),
     .desc_weight(desc_weight),
+    .desc_enable(desc_enable),
     .early_start(early_start),
     .short_period(short_period),
     .sample_cut(sample_cut),
diff --git a/rtl/pilot_unit.sv b/rtl/pilot_unit.sv
index a2e8a09..32b7834 100644
--- a/rtl/pilot_unit.sv
+++ b/rtl/pilot_unit.sv
@@ -24,6 +24,7 @@ module pilot_unit #(
   input  logic [8:0]                  frame_scale,
   input  logic [9:0]                  frame_loop,
   input  logic [5:0]                  frame_weight,
+  input  logic [3:0]                  frame_enable,
   input  logic                        frame_bank,
 
   input  logic [23:0]                 theta,
@@ -35,6 +36,7 @@ module pilot_unit #(
   output logic                        loop_request,
   output logic                        loop_update,
   output logic [9:0]                  loop_field,
+  output logic [3:0]                  loop_mask,
   output logic [PHASE_SUM_BITS-1:0]   loop_phase_imag,
   output logic [PHASE_SUM_BITS-1:0]   loop_phase_real,
   output logic [TIMING_IMAG_BITS-1:0] loop_timing_imag,
@@ -48,6 +50,7 @@ module pilot_unit #(
   output logic [23:0]                 ready_theta,
   output logic [23:0]                 ready_tau,
   output logic [5:0]                  ready_weight,
+  output logic [3:0]                  ready_mask,
   output logic [31:0]                 ready_new_symbols,
   output logic [31:0]                 ready_old_symbols,
   output logic [15:0]                 ready_new_counts,
@@ -103,6 +106,34 @@ module pilot_unit #(
     end
   endfunction
 
+  // hold-off counts, updated as a frame arrives and before any of its sums
+  logic [3:0] hold_off [4];
+  logic [3:0] hold_off_next [4];
+  logic [3:0] settled;
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      if (!frame_enable[b]) begin
+        hold_off_next[b] = 4'd0;
+      end else if (!frame_bad && hold_off[b] != 4'd8) begin
+        hold_off_next[b] = hold_off[b] + 4'd1;
+      end else begin
+        hold_off_next[b] = hold_off[b];
+      end
+      settled[b] = hold_off_next[b] == 4'd8;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int b = 0; b < 4; b++) begin
+        hold_off[b] <= 4'd8;
+      end
+    end else if (frame_start) begin
+      hold_off <= hold_off_next;
+    end
+  end
+
   // frame fields
   logic [1:0]  phase;
   logic        good;
@@ -110,6 +141,8 @@ module pilot_unit #(
   logic [3:0]  scale_count;
   logic [9:0]  loop_latched;
   logic [5:0]  weight;
+  logic [3:0]  enable;
+  logic [3:0]  mask;
   logic        bank;
   logic [23:0] theta_frame;
   logic [23:0] tau_frame;
@@ -123,6 +156,8 @@ module pilot_unit #(
       scale_count <= ones(frame_scale);
       loop_latched <= frame_loop;
       weight <= frame_weight;
+      enable <= frame_enable;
+      mask <= frame_enable & settled;
       bank <= frame_bank;
       theta_frame <= theta;
       tau_frame <= tau;
@@ -377,9 +412,10 @@ module pilot_unit #(
   logic [W-1:0] old_q;
   logic         error_busy;
 
+  // R of a branch outside the mask reads as zero, which takes it out of all four sums
   always_ff @(posedge clk) begin
-    old_i <= history_write_data[128 + 32 * tag_branch[2] +: W];
-    old_q <= history_write_data[144 + 32 * tag_branch[2] +: W];
+    old_i <= history_write_data[128 + 32 * tag_branch[2] +: W] & {W{mask[tag_branch[2]]}};
+    old_q <= history_write_data[144 + 32 * tag_branch[2] +: W] & {W{mask[tag_branch[2]]}};
   end
 
   loop_error #(
@@ -413,7 +449,7 @@ module pilot_unit #(
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (frame_start),
-    .sample_valid   (s1_valid && s1_grid),
+    .sample_valid   (s1_valid && s1_grid && enable[s1_branch]),
     .sample_class   (s1_class),
     .sample_i       (s1_i),
     .sample_q       (s1_q),
@@ -452,7 +488,7 @@ module pilot_unit #(
   logic       realign;
 
   always_comb begin
-    offset = measured_phase - phase;
+    offset = (measured_phase - phase) & {2{enable != 4'd0}};
     warm_next = 1'b1;
     for (int q = 0; q < 4; q++) begin
       counts_next[q] = counts[q];
@@ -484,7 +520,9 @@ module pilot_unit #(
       for (int q = 0; q < 4; q++) begin
         counts[q] <= realign ? 2'd0 : counts_next[q];
       end
-      previous_offset <= realign ? 2'd0 : offset;
+      if (enable != 4'd0) begin
+        previous_offset <= realign ? 2'd0 : offset;
+      end
     end
   end
 
@@ -510,6 +548,7 @@ module pilot_unit #(
   end
 
   assign loop_field = loop_latched;
+  assign loop_mask = mask;
   assign realigned = realign_valid;
   assign warm = counts[0] == 2'd2 && counts[1] == 2'd2 && counts[2] == 2'd2 && counts[3] == 2'd2;
 
@@ -520,6 +559,7 @@ module pilot_unit #(
   assign ready_theta = theta_frame;
   assign ready_tau = tau_frame;
   assign ready_weight = weight;
+  assign ready_mask = mask;
   assign ready_new_symbols = {new_symbols[3], new_symbols[2], new_symbols[1], new_symbols[0]};
   assign ready_old_symbols = {old_symbols[3], old_symbols[2], old_symbols[1], old_symbols[0]};
   assign ready_new_counts = {new_counts[3], new_counts[2], new_counts[1], new_counts[0]};
@@ -531,6 +571,10 @@ module pilot_unit #(
       sweep_before_pilots: assert (!(sweep_active && (read_request || write_request)));
       one_access_per_cycle: assert (!(read_request && write_request));
       sums_settled: assert (!(decide && error_busy));
+      no_realign_disabled: assert (!(decided && enable == 4'd0 && realign));
+      for (int b = 0; b < 4; b++) begin
+        hold_off_range: assert (hold_off[b] <= 4'd8);
+      end
     end
   end
 
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 67b88ab..bf6975a 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,11 +25,13 @@ module reg_file (
   input  logic [23:0] tau,
   input  logic [23:0] omega_theta,
   input  logic [23:0] omega_tau,
+  input  logic [3:0]  active_mask,
 
   // frame fields
   output logic [8:0]  field_scale,
   output logic [9:0]  field_loop,
-  output logic [5:0]  field_weight
+  output logic [5:0]  field_weight,
+  output logic [3:0]  field_enable
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h4445_4D44;
@@ -44,6 +46,7 @@ module reg_file (
   localparam logic [7:0] ADDRESS_TAU = 8'h07;
   localparam logic [7:0] ADDRESS_OMEGA_THETA = 8'h08;
   localparam logic [7:0] ADDRESS_OMEGA_TAU = 8'h09;
+  localparam logic [7:0] ADDRESS_BRANCH = 8'h0A;
 
   // crossing
   logic request_seen;
@@ -97,6 +100,7 @@ module reg_file (
       phase_enable <= 1'b1;
       timing_enable <= 1'b1;
       field_weight <= 6'h10;
+      field_enable <= 4'hF;
     end else if (write_strobe) begin
       if (access_address == ADDRESS_SCALE) begin
         field_scale <= access_data[8:0];
@@ -110,6 +114,9 @@ module reg_file (
       if (access_address == ADDRESS_WEIGHT) begin
         field_weight <= access_data[5:0];
       end
+      if (access_address == ADDRESS_BRANCH) begin
+        field_enable <= access_data[3:0];
+      end
     end
   end
 
@@ -141,6 +148,7 @@ module reg_file (
       ADDRESS_TAU: read_value = {8'd0, tau};
       ADDRESS_OMEGA_THETA: read_value = {8'd0, omega_theta};
       ADDRESS_OMEGA_TAU: read_value = {8'd0, omega_tau};
+      ADDRESS_BRANCH: read_value = {20'd0, active_mask, 4'd0, field_enable};
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/time_interp.sv b/rtl/time_interp.sv
index 85ee9ba..bfec4a2 100644
--- a/rtl/time_interp.sv
+++ b/rtl/time_interp.sv
@@ -14,6 +14,7 @@ module time_interp #(
   input  logic [23:0]  ready_theta,
   input  logic [23:0]  ready_tau,
   input  logic [5:0]   ready_weight,
+  input  logic [3:0]   ready_mask,
   input  logic [31:0]  ready_new_symbols,
   input  logic [31:0]  ready_old_symbols,
   input  logic [15:0]  ready_new_counts,
@@ -30,6 +31,7 @@ module time_interp #(
   output logic [23:0]  grid_theta,
   output logic [23:0]  grid_tau,
   output logic [5:0]   grid_weight,
+  output logic [3:0]   grid_mask,
 
   input  logic         grid_read_en,
   input  logic         grid_read_bank,
@@ -75,6 +77,7 @@ module time_interp #(
       grid_theta <= ready_theta;
       grid_tau <= ready_tau;
       grid_weight <= ready_weight;
+      grid_mask <= ready_mask;
       symbol <= ready_symbol;
       scale_count <= ready_scale_count;
       for (int q = 0; q < 4; q++) begin
diff --git a/rtl/track_loops.sv b/rtl/track_loops.sv
index 5ad4731..7dc3cc2 100644
--- a/rtl/track_loops.sv
+++ b/rtl/track_loops.sv
@@ -13,6 +13,7 @@ module track_loops #(
   input  logic                        loop_request,
   input  logic                        loop_update,
   input  logic [9:0]                  loop_field,
+  input  logic [3:0]                  loop_mask,
   input  logic [PHASE_SUM_BITS-1:0]   loop_phase_imag,
   input  logic [PHASE_SUM_BITS-1:0]   loop_phase_real,
   input  logic [TIMING_IMAG_BITS-1:0] loop_timing_imag,
@@ -22,6 +23,7 @@ module track_loops #(
   output logic [23:0]                 tau,
   output logic [23:0]                 omega_theta,
   output logic [23:0]                 omega_tau,
+  output logic [3:0]                  active_mask,
   output logic                        busy,
 
   output logic                        report_valid,
@@ -54,6 +56,7 @@ module track_loops #(
   logic [2:0]                   gain_tau;
   logic                         enable_theta;
   logic                         enable_tau;
+  logic [3:0]                   mask;
   logic [OPERAND_BITS-1:0]      phase_imag;
   logic [OPERAND_BITS-1:0]      phase_real;
   logic [OPERAND_BITS-1:0]      timing_imag;
@@ -143,6 +146,7 @@ module track_loops #(
       gain_tau <= loop_field[6:4];
       enable_theta <= loop_field[8];
       enable_tau <= loop_field[9];
+      mask <= loop_mask;
       phase_imag <= OPERAND_BITS'($signed(loop_phase_imag));
       phase_real <= OPERAND_BITS'($signed(loop_phase_real));
       timing_imag <= OPERAND_BITS'($signed(loop_timing_imag));
@@ -235,6 +239,7 @@ module track_loops #(
       report_valid <= 1'b0;
       err_phase <= 16'd0;
       err_timing <= 16'd0;
+      active_mask <= 4'hF;
     end else begin
       report_valid <= 1'b0;
       if (state == CORRECT && frame_update) begin
@@ -249,6 +254,7 @@ module track_loops #(
       if (state == ADVANCE) begin
         theta <= theta + omega_theta;
         tau <= tau + omega_tau;
+        active_mask <= mask;
       end
     end
   end
