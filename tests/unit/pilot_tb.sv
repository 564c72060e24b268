`timescale 1ns/1ps

module pilot_tb;

  parameter int W = 14;

  localparam int MAX_FRAMES = 32;
  localparam int ROWS = 171;
  localparam int PHASE_SUM_BITS = 2 * W + 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // fft output stream and frame record
  logic         fft_valid = 1'b0;
  logic [W-1:0] fft_i = '0;
  logic [W-1:0] fft_q = '0;
  logic [10:0]  fft_index = '0;
  logic         frame_active = 1'b0;
  logic         frame_start = 1'b0;
  logic         frame_end = 1'b0;
  logic [7:0]   frame_symbol = '0;
  logic [1:0]   frame_phase = '0;
  logic         frame_bad = 1'b0;
  logic [8:0]   frame_scale = '0;
  logic [3:0]   frame_enable = 4'hF;

  // interpolator side of the history port
  logic         read_en = 1'b0;
  logic [7:0]   read_address = '0;
  logic         read_grant;
  logic [255:0] read_data;

  logic                         realign_valid;
  logic [1:0]                   realign_offset;
  logic                         loop_request;
  logic                         loop_capture;
  logic                         loop_update;
  logic [9:0]                   loop_field;
  logic [3:0]                   loop_mask;
  logic [PHASE_SUM_BITS-1:0]    phase_imag;
  logic [PHASE_SUM_BITS-1:0]    phase_real;
  logic [PHASE_SUM_BITS+7:0]    timing_imag;
  logic [PHASE_SUM_BITS+15:0]   timing_real;
  logic                         frame_ready;
  logic                         warm;
  logic                         realigned;
  logic                         output_frame;

  pilot_unit #(
    .W (W)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fft_valid            (fft_valid),
    .fft_i                (fft_i),
    .fft_q                (fft_q),
    .fft_index            (fft_index),
    .frame_active         (frame_active),
    .frame_start          (frame_start),
    .frame_end            (frame_end),
    .frame_symbol         (frame_symbol),
    .frame_phase          (frame_phase),
    .frame_bad            (frame_bad),
    .frame_scale          (frame_scale),
    .frame_loop           (10'h322),
    .frame_weight         (6'd16),
    .frame_enable         (frame_enable),
    .frame_bank           (1'b0),
    .theta                (24'd0),
    .tau                  (24'd0),
    .realign_valid        (realign_valid),
    .realign_offset       (realign_offset),
    .loop_request         (loop_request),
    .loop_capture         (loop_capture),
    .loop_update          (loop_update),
    .loop_field           (loop_field),
    .loop_mask            (loop_mask),
    .loop_phase_imag      (phase_imag),
    .loop_phase_real      (phase_real),
    .loop_timing_imag     (timing_imag),
    .loop_timing_real     (timing_real),
    .frame_ready          (frame_ready),
    .ready_output         (),
    .ready_bank           (),
    .ready_symbol         (),
    .ready_scale_count    (),
    .ready_theta          (),
    .ready_tau            (),
    .ready_weight         (),
    .ready_mask           (),
    .ready_new_symbols    (),
    .ready_old_symbols    (),
    .ready_new_counts     (),
    .ready_old_counts     (),
    .history_read_en      (read_en),
    .history_read_address (read_address),
    .history_read_grant   (read_grant),
    .history_read_data    (read_data),
    .warm                 (warm),
    .realigned            (realigned),
    .output_frame         (output_frame)
  );

  // vectors: a header per frame (enable, bad, phase, scale) and 2048 samples in fft output order
  logic [31:0] sizes [1];
  logic [31:0] headers [MAX_FRAMES];
  logic [31:0] samples [MAX_FRAMES * 2048];
  string       folder;
  int          result;
  int          frame_count;

  // every access of the history macro, tagged by who asked for it
  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;
  logic       sweeping = 1'b0;
  logic       counting = 1'b0;
  int         frame_reads = 0;
  int         frame_writes = 0;

  assign macro_enable = dut.u_history.enable;
  assign macro_write = dut.u_history.write;
  assign macro_address = dut.u_history.address;

  always @(posedge clk) begin
    if (counting && macro_enable && !sweeping) begin
      if (macro_write) begin
        $fwrite(result, "write %0d\n", macro_address);
        frame_writes++;
      end else begin
        $fwrite(result, "read %0d\n", macro_address);
        frame_reads++;
      end
    end
  end

  // phase decision, hold-off counts, effective mask and loop sums of each frame, the sums as the
  // loops take them, some cycles ahead of the request
  logic signed [PHASE_SUM_BITS+15:0] taken [4];

  always @(posedge clk) begin
    if (loop_capture) begin
      taken = '{$signed(phase_imag), $signed(phase_real), $signed(timing_imag), $signed(timing_real)};
    end
    if (counting && loop_request) begin
      $fwrite(result, "decision %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", dut.measured_phase,
              realign_valid, realign_offset, output_frame, loop_mask, dut.hold_off[0], dut.hold_off[1],
              dut.hold_off[2], dut.hold_off[3], taken[0], taken[1], taken[2], taken[3]);
    end
  end

  // The interpolator's read of all rows, one per granted cycle. A row seen granted at one edge is
  // registered by the port at that edge, read from the macro at the next and on read_data at the
  // second, as in the interpolator's own row pipeline.
  task automatic read_rows();
    int granted_row [2];
    sweeping = 1'b1;
    granted_row = '{-1, -1};
    #0.1;
    read_en <= 1'b1;
    read_address <= 8'd0;
    for (int row = 0; row < ROWS || granted_row[0] >= 0 || granted_row[1] >= 0; ) begin
      @(posedge clk);
      if (granted_row[1] >= 0) begin
        $fwrite(result, "row %0d %h\n", granted_row[1], read_data);
      end
      granted_row[1] = granted_row[0];
      granted_row[0] = -1;
      if (row < ROWS && read_en && read_grant) begin
        granted_row[0] = row;
        row++;
        #0.1;
        read_address <= 8'(row);
        read_en <= row < ROWS;
      end
    end
    sweeping = 1'b0;
  endtask

  initial begin
    string result_file;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors");
    if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/headers.hex"}, headers);
    $readmemh({folder, "/samples.hex"}, samples);
    frame_count = int'(sizes[0]);
    result = $fopen(result_file, "w");

    // Inputs change 0.1 ns after the rising edge, as a flop's output would. The simulator runs a
    // nonblocking assignment in an initial block as a blocking one, so a drive at the edge itself
    // would reach ungated flops at that edge and gated ones an edge later.
    repeat (5) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    wait (!dut.sweep_active);
    repeat (4) @(posedge clk);
    counting = 1'b1;

    for (int f = 0; f < frame_count; f++) begin
      frame_reads = 0;
      frame_writes = 0;
      $fwrite(result, "frame %0d\n", f);
      #0.1;
      for (int n = 0; n < 2048; n++) begin
        fft_valid <= 1'b1;
        fft_index <= 11'(n);
        fft_i <= samples[2048 * f + n][W-1:0];
        fft_q <= samples[2048 * f + n][16 +: W];
        frame_start <= n == 0;
        frame_end <= n == 2047;
        frame_active <= 1'b1;
        if (n == 0) begin
          frame_symbol <= 8'(f);
          frame_bad <= headers[f][15];
          frame_phase <= headers[f][13:12];
          frame_scale <= headers[f][8:0];
          frame_enable <= headers[f][19:16];
        end
        @(posedge clk);
        #0.1;
        // a bubble after some samples, as the fft leaves when its input pauses
        if (n % 4 == 3 && (n * 7 + f) % 5 == 0) begin
          fft_valid <= 1'b0;
          frame_start <= 1'b0;
          frame_end <= 1'b0;
          @(posedge clk);
          #0.1;
        end
      end
      fft_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_active <= 1'b0;
      repeat (40) @(posedge clk);
      $fwrite(result, "count %0d reads %0d writes\n", frame_reads, frame_writes);
      read_rows();
    end

    $fclose(result);
    $display("frames %0d", frame_count);
    $finish;
  end

endmodule
