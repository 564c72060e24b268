module fft_tb #(
  parameter int W = demod_pkg::WORD_BITS
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [W-1:0] in_i = '0;
  logic [W-1:0] in_q = '0;
  logic [8:0]   in_scale = '0;
  logic         out_valid;
  logic [W-1:0] out_i;
  logic [W-1:0] out_q;
  logic [10:0]  out_index;

  fft #(
    .W (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_scale  (in_scale),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_index (out_index)
  );

  always #0.5 clk = ~clk;

  // one word per sample holds scale, Q and I, and a frame is 2048 words
  logic [40:0] samples [64 * 2048];
  int          frames;
  int          bubble_percent;
  int          frame_gap;
  int          reset_frame;
  int          outputs = 0;
  int          result;

  // gaps carry random data that the FFT must ignore
  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_i = W'($urandom);
      in_q = W'($urandom);
      in_scale = 9'($urandom);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      $fwrite(result, "%0d %0d %0d\n", out_index, $signed(out_i), $signed(out_q));
      outputs++;
    end
  end

  initial begin
    string stimulus_file;
    string result_file;
    int    seed;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
    if (!$value$plusargs("frames=%d", frames)) $fatal(1, "no +frames");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bubbles=%d", bubble_percent)) bubble_percent = 30;
    if (!$value$plusargs("gap=%d", frame_gap)) frame_gap = 600;
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
    void'($urandom(seed));
    $readmemh(stimulus_file, samples);
    result = $fopen(result_file, "w");
    idle(5);
    rst_n = 1'b1;

    // four branches in consecutive cycles, random bubbles, random gaps between frames
    for (int f = 0; f < frames; f++) begin
      if (f == reset_frame) begin
        idle(50);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        $fwrite(result, "reset\n");
      end
      for (int j = 0; j < 512; j++) begin
        for (int b = 0; b < 4; b++) begin
          @(negedge clk);
          in_valid = 1'b1;
          {in_scale, in_q, in_i} = samples[2048 * f + 4 * j + b][9 + 2 * W - 1:0];
        end
        if (($urandom % 100) < bubble_percent) begin
          idle(1 + $urandom % 6);
        end
      end
      if (frame_gap > 0) begin
        idle($urandom % frame_gap);
      end
    end

    idle(60);
    $fclose(result);
    $display("outputs %0d", outputs);
    $finish;
  end

endmodule
