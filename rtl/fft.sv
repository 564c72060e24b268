module fft #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [W-1:0] in_i,
  input  logic [W-1:0] in_q,
  input  logic [8:0]   in_scale,
  output logic         out_valid,
  output logic [W-1:0] out_i,
  output logic [W-1:0] out_q,
  output logic [10:0]  out_index
);

  // stage 1
  logic [10:0]  count1;
  logic         write1;
  logic [W-1:0] write1_i;
  logic [W-1:0] write1_q;
  logic [W-1:0] read1_i;
  logic [W-1:0] read1_q;
  logic         stage1_valid;
  logic [W-1:0] stage1_i;
  logic [W-1:0] stage1_q;
  logic [7:0]   stage1_scale;

  fft_stage #(
    .W     (W),
    .STAGE (1)
  ) u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_scale      (in_scale),
    .count         (count1),
    .delay_write   (write1),
    .delay_write_i (write1_i),
    .delay_write_q (write1_q),
    .delay_read_i  (read1_i),
    .delay_read_q  (read1_q),
    .out_valid     (stage1_valid),
    .out_i         (stage1_i),
    .out_q         (stage1_q),
    .out_scale     (stage1_scale),
    .out_control   ()
  );

  delay_sram_quad #(
    .W (W)
  ) u_delay1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (in_valid),
    .address (count1[9:0]),
    .write   (write1),
    .write_i (write1_i),
    .write_q (write1_q),
    .read_i  (read1_i),
    .read_q  (read1_q)
  );

  // stage 2
  logic [10:0]  count2;
  logic         write2;
  logic [W-1:0] write2_i;
  logic [W-1:0] write2_q;
  logic [W-1:0] read2_i;
  logic [W-1:0] read2_q;
  logic         stage2_valid;
  logic [W-1:0] stage2_i;
  logic [W-1:0] stage2_q;
  logic [6:0]   stage2_scale;
  logic [1:0]   stage2_control;

  fft_stage #(
    .W            (W),
    .STAGE        (2),
    .CONTROL_BITS (2)
  ) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stage1_valid),
    .in_i          (stage1_i),
    .in_q          (stage1_q),
    .in_scale      (stage1_scale),
    .count         (count2),
    .delay_write   (write2),
    .delay_write_i (write2_i),
    .delay_write_q (write2_q),
    .delay_read_i  (read2_i),
    .delay_read_q  (read2_q),
    .out_valid     (stage2_valid),
    .out_i         (stage2_i),
    .out_q         (stage2_q),
    .out_scale     (stage2_scale),
    .out_control   (stage2_control)
  );

  delay_sram_pair #(
    .W (W)
  ) u_delay2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (stage1_valid),
    .address (count2[8:0]),
    .write   (write2),
    .write_i (write2_i),
    .write_q (write2_q),
    .read_i  (read2_i),
    .read_q  (read2_q)
  );

  // eighth-turn rotation after stage 2
  logic         rotation2_valid;
  logic [W-1:0] rotation2_i;
  logic [W-1:0] rotation2_q;
  logic [6:0]   rotation2_scale;

  w8_rotation #(
    .W          (W),
    .SCALE_BITS (7)
  ) u_rotation2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_i      (stage2_i),
    .in_q      (stage2_q),
    .in_scale  (stage2_scale),
    .in_select (stage2_control),
    .out_valid (rotation2_valid),
    .out_i     (rotation2_i),
    .out_q     (rotation2_q),
    .out_scale (rotation2_scale)
  );

  // stage 3
  logic [10:0]  count3;
  logic         write3;
  logic [W-1:0] write3_i;
  logic [W-1:0] write3_q;
  logic [W-1:0] read3_i;
  logic [W-1:0] read3_q;
  logic         stage3_valid;
  logic [W-1:0] stage3_i;
  logic [W-1:0] stage3_q;
  logic [5:0]   stage3_scale;
  logic [9:0]   stage3_control;

  fft_stage #(
    .W            (W),
    .STAGE        (3),
    .CONTROL_BITS (10)
  ) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rotation2_valid),
    .in_i          (rotation2_i),
    .in_q          (rotation2_q),
    .in_scale      (rotation2_scale),
    .count         (count3),
    .delay_write   (write3),
    .delay_write_i (write3_i),
    .delay_write_q (write3_q),
    .delay_read_i  (read3_i),
    .delay_read_q  (read3_q),
    .out_valid     (stage3_valid),
    .out_i         (stage3_i),
    .out_q         (stage3_q),
    .out_scale     (stage3_scale),
    .out_control   (stage3_control)
  );

  delay_sram_row #(
    .W (W)
  ) u_delay3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (rotation2_valid),
    .address (count3[7:0]),
    .write   (write3),
    .write_i (write3_i),
    .write_q (write3_q),
    .read_i  (read3_i),
    .read_q  (read3_q)
  );

  // twiddle after stage 3
  logic         twiddle3_valid;
  logic [W-1:0] twiddle3_i;
  logic [W-1:0] twiddle3_q;
  logic [5:0]   twiddle3_scale;

  twiddle_stage #(
    .W          (W),
    .SCALE_BITS (6)
  ) u_twiddle3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage3_valid),
    .in_i      (stage3_i),
    .in_q      (stage3_q),
    .in_scale  (stage3_scale),
    .in_index  (stage3_control),
    .out_valid (twiddle3_valid),
    .out_i     (twiddle3_i),
    .out_q     (twiddle3_q),
    .out_scale (twiddle3_scale)
  );

  // stage 4
  logic         write4;
  logic [W-1:0] write4_i;
  logic [W-1:0] write4_q;
  logic [W-1:0] read4_i;
  logic [W-1:0] read4_q;
  logic         stage4_valid;
  logic [W-1:0] stage4_i;
  logic [W-1:0] stage4_q;
  logic [4:0]   stage4_scale;

  fft_stage #(
    .W     (W),
    .STAGE (4)
  ) u_stage4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (twiddle3_valid),
    .in_i          (twiddle3_i),
    .in_q          (twiddle3_q),
    .in_scale      (twiddle3_scale),
    .count         (),
    .delay_write   (write4),
    .delay_write_i (write4_i),
    .delay_write_q (write4_q),
    .delay_read_i  (read4_i),
    .delay_read_q  (read4_q),
    .out_valid     (stage4_valid),
    .out_i         (stage4_i),
    .out_q         (stage4_q),
    .out_scale     (stage4_scale),
    .out_control   ()
  );

  delay_registers #(
    .W     (W),
    .DEPTH (128)
  ) u_delay4 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write4),
    .write_i (write4_i),
    .write_q (write4_q),
    .read_i  (read4_i),
    .read_q  (read4_q)
  );

  // stage 5
  logic         write5;
  logic [W-1:0] write5_i;
  logic [W-1:0] write5_q;
  logic [W-1:0] read5_i;
  logic [W-1:0] read5_q;
  logic         stage5_valid;
  logic [W-1:0] stage5_i;
  logic [W-1:0] stage5_q;
  logic [3:0]   stage5_scale;
  logic [1:0]   stage5_control;

  fft_stage #(
    .W            (W),
    .STAGE        (5),
    .CONTROL_BITS (2)
  ) u_stage5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stage4_valid),
    .in_i          (stage4_i),
    .in_q          (stage4_q),
    .in_scale      (stage4_scale),
    .count         (),
    .delay_write   (write5),
    .delay_write_i (write5_i),
    .delay_write_q (write5_q),
    .delay_read_i  (read5_i),
    .delay_read_q  (read5_q),
    .out_valid     (stage5_valid),
    .out_i         (stage5_i),
    .out_q         (stage5_q),
    .out_scale     (stage5_scale),
    .out_control   (stage5_control)
  );

  delay_registers #(
    .W     (W),
    .DEPTH (64)
  ) u_delay5 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write5),
    .write_i (write5_i),
    .write_q (write5_q),
    .read_i  (read5_i),
    .read_q  (read5_q)
  );

  // eighth-turn rotation after stage 5
  logic         rotation5_valid;
  logic [W-1:0] rotation5_i;
  logic [W-1:0] rotation5_q;
  logic [3:0]   rotation5_scale;

  w8_rotation #(
    .W          (W),
    .SCALE_BITS (4)
  ) u_rotation5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage5_valid),
    .in_i      (stage5_i),
    .in_q      (stage5_q),
    .in_scale  (stage5_scale),
    .in_select (stage5_control),
    .out_valid (rotation5_valid),
    .out_i     (rotation5_i),
    .out_q     (rotation5_q),
    .out_scale (rotation5_scale)
  );

  // stage 6
  logic         write6;
  logic [W-1:0] write6_i;
  logic [W-1:0] write6_q;
  logic [W-1:0] read6_i;
  logic [W-1:0] read6_q;
  logic         stage6_valid;
  logic [W-1:0] stage6_i;
  logic [W-1:0] stage6_q;
  logic [2:0]   stage6_scale;
  logic [9:0]   stage6_control;

  fft_stage #(
    .W            (W),
    .STAGE        (6),
    .CONTROL_BITS (10)
  ) u_stage6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rotation5_valid),
    .in_i          (rotation5_i),
    .in_q          (rotation5_q),
    .in_scale      (rotation5_scale),
    .count         (),
    .delay_write   (write6),
    .delay_write_i (write6_i),
    .delay_write_q (write6_q),
    .delay_read_i  (read6_i),
    .delay_read_q  (read6_q),
    .out_valid     (stage6_valid),
    .out_i         (stage6_i),
    .out_q         (stage6_q),
    .out_scale     (stage6_scale),
    .out_control   (stage6_control)
  );

  delay_registers #(
    .W     (W),
    .DEPTH (32)
  ) u_delay6 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write6),
    .write_i (write6_i),
    .write_q (write6_q),
    .read_i  (read6_i),
    .read_q  (read6_q)
  );

  // twiddle after stage 6
  logic         twiddle6_valid;
  logic [W-1:0] twiddle6_i;
  logic [W-1:0] twiddle6_q;
  logic [2:0]   twiddle6_scale;

  twiddle_stage #(
    .W          (W),
    .SCALE_BITS (3)
  ) u_twiddle6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage6_valid),
    .in_i      (stage6_i),
    .in_q      (stage6_q),
    .in_scale  (stage6_scale),
    .in_index  (stage6_control),
    .out_valid (twiddle6_valid),
    .out_i     (twiddle6_i),
    .out_q     (twiddle6_q),
    .out_scale (twiddle6_scale)
  );

  // stage 7
  logic         write7;
  logic [W-1:0] write7_i;
  logic [W-1:0] write7_q;
  logic [W-1:0] read7_i;
  logic [W-1:0] read7_q;
  logic         stage7_valid;
  logic [W-1:0] stage7_i;
  logic [W-1:0] stage7_q;
  logic [1:0]   stage7_scale;

  fft_stage #(
    .W     (W),
    .STAGE (7)
  ) u_stage7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (twiddle6_valid),
    .in_i          (twiddle6_i),
    .in_q          (twiddle6_q),
    .in_scale      (twiddle6_scale),
    .count         (),
    .delay_write   (write7),
    .delay_write_i (write7_i),
    .delay_write_q (write7_q),
    .delay_read_i  (read7_i),
    .delay_read_q  (read7_q),
    .out_valid     (stage7_valid),
    .out_i         (stage7_i),
    .out_q         (stage7_q),
    .out_scale     (stage7_scale),
    .out_control   ()
  );

  delay_registers #(
    .W     (W),
    .DEPTH (16)
  ) u_delay7 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write7),
    .write_i (write7_i),
    .write_q (write7_q),
    .read_i  (read7_i),
    .read_q  (read7_q)
  );

  // stage 8
  logic         write8;
  logic [W-1:0] write8_i;
  logic [W-1:0] write8_q;
  logic [W-1:0] read8_i;
  logic [W-1:0] read8_q;
  logic         stage8_valid;
  logic [W-1:0] stage8_i;
  logic [W-1:0] stage8_q;
  logic        stage8_scale;
  logic [1:0]   stage8_control;

  fft_stage #(
    .W            (W),
    .STAGE        (8),
    .CONTROL_BITS (2)
  ) u_stage8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stage7_valid),
    .in_i          (stage7_i),
    .in_q          (stage7_q),
    .in_scale      (stage7_scale),
    .count         (),
    .delay_write   (write8),
    .delay_write_i (write8_i),
    .delay_write_q (write8_q),
    .delay_read_i  (read8_i),
    .delay_read_q  (read8_q),
    .out_valid     (stage8_valid),
    .out_i         (stage8_i),
    .out_q         (stage8_q),
    .out_scale     (stage8_scale),
    .out_control   (stage8_control)
  );

  delay_registers #(
    .W     (W),
    .DEPTH (8)
  ) u_delay8 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write8),
    .write_i (write8_i),
    .write_q (write8_q),
    .read_i  (read8_i),
    .read_q  (read8_q)
  );

  // eighth-turn rotation after stage 8
  logic         rotation8_valid;
  logic [W-1:0] rotation8_i;
  logic [W-1:0] rotation8_q;
  logic        rotation8_scale;

  w8_rotation #(
    .W          (W),
    .SCALE_BITS (1)
  ) u_rotation8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage8_valid),
    .in_i      (stage8_i),
    .in_q      (stage8_q),
    .in_scale  (stage8_scale),
    .in_select (stage8_control),
    .out_valid (rotation8_valid),
    .out_i     (rotation8_i),
    .out_q     (rotation8_q),
    .out_scale (rotation8_scale)
  );

  // stage 9
  logic         write9;
  logic [W-1:0] write9_i;
  logic [W-1:0] write9_q;
  logic [W-1:0] read9_i;
  logic [W-1:0] read9_q;
  logic         stage9_valid;
  logic [W-1:0] stage9_i;
  logic [W-1:0] stage9_q;

  fft_stage #(
    .W     (W),
    .STAGE (9)
  ) u_stage9 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rotation8_valid),
    .in_i          (rotation8_i),
    .in_q          (rotation8_q),
    .in_scale      (rotation8_scale),
    .count         (),
    .delay_write   (write9),
    .delay_write_i (write9_i),
    .delay_write_q (write9_q),
    .delay_read_i  (read9_i),
    .delay_read_q  (read9_q),
    .out_valid     (stage9_valid),
    .out_i         (stage9_i),
    .out_q         (stage9_q),
    .out_scale     (),
    .out_control   ()
  );

  delay_registers #(
    .W     (W),
    .DEPTH (4)
  ) u_delay9 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (write9),
    .write_i (write9_i),
    .write_q (write9_q),
    .read_i  (read9_i),
    .read_q  (read9_q)
  );

  // four more samples make the latency 2048 valid samples
  delay_registers #(
    .W     (W),
    .DEPTH (4)
  ) u_delay_output (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (stage9_valid),
    .write_i (stage9_i),
    .write_q (stage9_q),
    .read_i  (out_i),
    .read_q  (out_q)
  );

  assign out_valid = stage9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (stage9_valid) begin
      out_index <= out_index + 1'b1;
    end
  end

  // latency check
  localparam int PIPELINE_CYCLES = 29;

  // stage 1 counts its input from 1024, so an input's in-frame index is that count
  // with bit 10 flipped
  logic [10:0] entered_index;

  assign entered_index = {~count1[10], count1[9:0]};

  // an output that lost or gained a sample would carry the wrong index from then on
  // Every valid flag of the pipeline resets, so out_valid stays 0 for PIPELINE_CYCLES cycles after a
  // reset edge and the history read by $past never reaches back across a reset.
  latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    out_valid |-> $past(in_valid, PIPELINE_CYCLES) && out_index == $past(entered_index, PIPELINE_CYCLES)
  );

endmodule
