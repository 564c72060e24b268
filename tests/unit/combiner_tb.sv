`timescale 1ns/1ps

module combiner_tb;

  parameter int W = 16;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_EXPECT = MAX_FRAMES * 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // settings
  string       folder;
  int          ready_percent;
  int          stall_at;
  int          stall_length;
  int          gap;
  int          grid_delay;
  int unsigned seed;
  int          expect_overrun;
  int          period;
  int          high_cycles;
  int          symbol_limit;

  // vectors
  logic [31:0] sizes [2];
  logic [63:0] frames [MAX_FRAMES];
  logic [31:0] samples [MAX_FRAMES * 2048];
  logic [31:0] grid [MAX_FRAMES * 684];
  logic [63:0] expected [MAX_EXPECT];
  int          frame_count;
  int          expect_count;

  // design
  logic         fft_valid = 1'b0;
  logic [W-1:0] fft_i;
  logic [W-1:0] fft_q;
  logic [10:0]  fft_index;
  logic         frame_active = 1'b0;
  logic         frame_start = 1'b0;
  logic         frame_bank = 1'b0;
  logic         read_en;
  logic         read_bank;
  logic [7:0]   read_address;
  logic [255:0] read_data;
  logic         stored_bank;
  logic         grid_ready = 1'b0;
  logic         grid_output;
  logic         grid_bank;
  logic [23:0]  grid_theta;
  logic [23:0]  grid_tau;
  logic [5:0]   grid_weight;
  logic [3:0]   grid_mask;
  logic         grid_read_en;
  logic         grid_read_bank;
  logic [7:0]   grid_read_address;
  logic [127:0] grid_read_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic [15:0]  out_weight;
  logic [8:0]   out_carrier;
  logic         overrun;

  symbol_buffer #(
    .W (W)
  ) u_symbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fft_valid    (fft_valid),
    .fft_i        (fft_i),
    .fft_q        (fft_q),
    .fft_index    (fft_index),
    .frame_active (frame_active),
    .frame_bank   (frame_bank),
    .read_en      (read_en),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (read_data),
    .stored_bank  (stored_bank)
  );

  combiner #(
    .W (W)
  ) u_combiner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .grid_ready        (grid_ready),
    .grid_output       (grid_output),
    .grid_bank         (grid_bank),
    .grid_theta        (grid_theta),
    .grid_tau          (grid_tau),
    .grid_weight       (grid_weight),
    .grid_mask         (grid_mask),
    .grid_read_en      (grid_read_en),
    .grid_read_bank    (grid_read_bank),
    .grid_read_address (grid_read_address),
    .grid_read_data    (grid_read_data),
    .frame_start       (frame_start),
    .stored_bank       (stored_bank),
    .read_en           (read_en),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_data         (read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_weight        (out_weight),
    .out_carrier       (out_carrier),
    .overrun           (overrun)
  );

  // pseudo-random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // grid banks with a two-cycle read port
  logic [127:0] grid_memory [2][256];
  logic [127:0] grid_stage;

  always_ff @(posedge clk) begin
    grid_stage <= grid_read_en ? grid_memory[grid_read_bank][grid_read_address] : 'x;
    grid_read_data <= grid_stage;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // out_ready: random or periodic, with one long stall when asked
  always @(posedge clk) begin
    logic ready;
    if (cycle >= stall_at && cycle < stall_at + stall_length) begin
      ready = 1'b0;
    end else if (period != 0) begin
      ready = (cycle % period) < high_cycles;
    end else begin
      ready = (next_random() % 100) < ready_percent;
    end
    #0.1;
    out_ready <= ready;
  end

  // grid records, one per good frame
  int grid_toggle = 0;

  task automatic send_grid(input int f);
    logic [63:0] header;
    header = frames[f];
    repeat (grid_delay) @(posedge clk);
    #0.1;
    for (int m = 0; m < 171; m++) begin
      for (int b = 0; b < 4; b++) begin
        grid_memory[grid_toggle][m][32*b +: 32] = grid[f * 684 + 4 * m + b];
      end
    end
    grid_ready <= 1'b1;
    grid_output <= header[61];
    grid_bank <= grid_toggle[0];
    grid_theta <= header[47:24];
    grid_tau <= header[23:0];
    grid_weight <= header[53:48];
    grid_mask <= header[57:54];
    @(posedge clk);
    #0.1;
    grid_ready <= 1'b0;
    grid_toggle = 1 - grid_toggle;
  endtask

  // fft output stream with tracker signals
  int frames_sent = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/rtl_comb/unit/w16";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall_at=%d", stall_at)) stall_at = -1;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 280;
    if (!$value$plusargs("grid_delay=%d", grid_delay)) grid_delay = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("overruns=%d", expect_overrun)) expect_overrun = 0;
    if (!$value$plusargs("period=%d", period)) period = 0;
    if (!$value$plusargs("high=%d", high_cycles)) high_cycles = 0;
    if (!$value$plusargs("symbol_limit=%d", symbol_limit)) symbol_limit = 0;
    random_state = seed * 2654435761 + 1;
    $readmemh({folder, "/sizes.hex"}, sizes);
    frame_count = int'(sizes[0]);
    expect_count = int'(sizes[1]);
    $readmemh({folder, "/frames.hex"}, frames);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/grid.hex"}, grid);
    $readmemh({folder, "/expect.hex"}, expected);

    // Inputs change 0.1 ns after the rising edge, as a flop's output would. The simulator runs a
    // nonblocking assignment in an initial block as a blocking one, so a drive at the edge itself
    // would reach ungated flops at that edge and gated ones an edge later.
    repeat (5) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    for (int f = 0; f < frame_count; f++) begin
      logic real_frame;
      real_frame = frames[f][63];
      repeat (gap) @(posedge clk);
      #0.1;
      for (int j = 0; j < 512; j++) begin
        for (int b = 0; b < 4; b++) begin
          fft_valid <= 1'b1;
          fft_index <= 11'(4 * j + b);
          fft_i <= samples[f * 2048 + 4 * j + b][W-1:0];
          fft_q <= samples[f * 2048 + 4 * j + b][16 +: W];
          frame_active <= real_frame;
          frame_start <= real_frame && j == 0 && b == 0;
          @(posedge clk);
          #0.1;
        end
        fft_valid <= 1'b0;
        frame_start <= 1'b0;
        if (next_random() % 1000 < 315) begin
          @(posedge clk);
          #0.1;
        end
      end
      fft_valid <= 1'b0;
      frame_active <= 1'b0;
      if (real_frame) begin
        frame_bank <= !frame_bank;
      end
      if (frames[f][62]) begin
        fork
          automatic int grid_frame = f;
          send_grid(grid_frame);
        join_none
      end
      frames_sent++;
    end
  end

  // checker
  int     expect_index = 0;
  int     errors = 0;
  int     transfers = 0;
  int     overruns_seen = 0;
  int     cuts = 0;
  int     first_cycle = 0;
  int     symbol_cycles = 0;
  int     longest = 0;
  logic   was_valid = 1'b0;
  logic   was_transfer = 1'b0;
  logic [56:0] held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (overrun) begin
        overruns_seen++;
      end
      if (u_combiner.stamp_count != 0 && int'(u_combiner.oldest_age) + 1 > longest) begin
        longest = int'(u_combiner.oldest_age) + 1;
      end
      if (was_transfer && out_valid) begin
        $display("ERROR cycle %0d: out_valid high right after a transfer", cycle);
        errors++;
      end
      if (was_valid && !was_transfer && (!out_valid || held != {out_carrier, out_i, out_q, out_weight})) begin
        $display("ERROR cycle %0d: offered carrier changed before its transfer", cycle);
        errors++;
      end
      was_valid <= out_valid;
      was_transfer <= out_valid && out_ready;
      held <= {out_carrier, out_i, out_q, out_weight};
      if (out_valid && out_ready) begin
        logic [63:0] want;
        // after an overrun, skip to the frame whose carrier 0 this is
        if (expect_index < expect_count && out_carrier == 9'd0
            && {7'd0, out_carrier, out_i, out_q, out_weight} != expected[expect_index]) begin
          int skip;
          skip = (expect_index / 512 + 1) * 512;
          while (skip < expect_count && {7'd0, out_carrier, out_i, out_q, out_weight} != expected[skip]) begin
            skip += 512;
          end
          if (skip < expect_count) begin
            cuts += (skip - expect_index + 511) / 512;
            expect_index = skip;
          end
        end
        if (expect_index >= expect_count) begin
          $display("ERROR cycle %0d: extra carrier %0d", cycle, out_carrier);
          errors++;
        end else begin
          want = expected[expect_index];
          if ({7'd0, out_carrier, out_i, out_q, out_weight} != want) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: carrier %0d got %h %h %h, expected carrier %0d %h %h %h", cycle,
                       out_carrier, out_i, out_q, out_weight, want[56:48], want[47:32], want[31:16], want[15:0]);
            end
            errors++;
          end
        end
        if (out_carrier == 9'd0) begin
          first_cycle = cycle;
        end
        if (out_carrier == 9'd511 && cycle - first_cycle + 1 > symbol_cycles) begin
          symbol_cycles = cycle - first_cycle + 1;
        end
        expect_index++;
        transfers++;
      end
    end
  end

  initial begin
    int limit;
    limit = 400000;
    wait (rst_n);
    while (cycle < limit && !(frames_sent == frame_count && expect_index >= expect_count)) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (expect_index < expect_count) begin
      $display("ERROR: %0d carriers missing", expect_count - expect_index);
      errors++;
    end
    if (cuts != expect_overrun || overruns_seen != expect_overrun) begin
      $display("ERROR: %0d cut frames and %0d overrun pulses, expected %0d", cuts, overruns_seen, expect_overrun);
      errors++;
    end
    if (symbol_limit != 0 && symbol_cycles > symbol_limit) begin
      $display("ERROR: %0d cycles from carrier 0 to one past carrier 511", symbol_cycles);
      errors++;
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("transfers %0d, cut frames %0d, cycles %0d, longest read to out_valid %0d", transfers, cuts, cycle, longest);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
