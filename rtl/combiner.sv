module combiner #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grid_ready,
  input  logic         grid_output,
  input  logic         grid_bank,
  input  logic [23:0]  grid_theta,
  input  logic [23:0]  grid_tau,
  input  logic [5:0]   grid_weight,
  input  logic [3:0]   grid_mask,

  output logic         grid_read_en,
  output logic         grid_read_bank,
  output logic [7:0]   grid_read_address,
  input  logic [127:0] grid_read_data,

  input  logic         frame_start,
  input  logic         stored_bank,

  output logic         read_en,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic [15:0]  out_weight,
  output logic [8:0]   out_carrier,

  output logic         overrun
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SUM_BITS = 2 * W + 3;
  localparam int WEIGHT_BITS = 2 * W + 2;
  localparam int ESTIMATE_DELAY = 6;
  localparam int LATENCY_LIMIT = 24;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int STAMP_BITS = $clog2(QUEUE_DEPTH);

  // a carrier is issued at the end of a cycle with phase 3 and handles branch b
  // in the cycle with phase b of each four-cycle slot that follows. carrier
  // fields move one slot register on at every phase 3 edge.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // frame records
  typedef struct packed {
    logic [3:0]  mask;
    logic        grid_bank;
    logic        buffer_bank;
    logic [23:0] theta;
    logic [23:0] tau;
    logic [5:0]  shift;
  } record_t;

  record_t    records [2];
  record_t    incoming;
  record_t    head;
  logic       record_write;
  logic       record_read;
  logic [1:0] record_count;
  logic       record_push;
  logic       record_pop;
  logic       finish;
  logic       drop;

  assign incoming = '{mask: grid_mask, grid_bank: grid_bank, buffer_bank: stored_bank, theta: grid_theta, tau: grid_tau,
                      shift: grid_weight};
  assign head = records[record_read];
  assign record_push = grid_ready && grid_output;
  assign record_pop = finish || drop;

  // a starting frame writes the bank of the frame two before it
  assign drop = frame_start && record_count != 2'd0 && head.buffer_bank != stored_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_read <= 1'b0;
      record_count <= 2'd0;
    end else begin
      record_write <= record_write ^ record_push;
      record_read <= record_read ^ record_pop;
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
      record_overflow: assert (!(record_push && record_count == 2'd2 && !record_pop));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_record
    logic    record_clk;
    record_t stored;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_push && record_write == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= incoming;
    end

    assign records[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= drop;
    end
  end

  // issue
  logic                   active;
  logic                   activate;
  logic                   issue;
  logic [8:0]             next_carrier;
  logic [1:0]             remainder;
  logic [1:0]             next_remainder;
  logic [1:0]             grid_remainder;
  logic [8:0]             following;
  logic                   following_shift;
  logic [23:0]            carrier_phase;
  logic [CREDIT_BITS-1:0] credits;
  logic                   queue_pop;

  assign activate = phase == 2'd3 && !active && record_count != 2'd0 && !drop;
  assign issue = phase == 2'd3 && active && credits != CREDIT_BITS'(QUEUE_DEPTH) && !drop;
  assign finish = issue && next_carrier == 9'd511;
  assign next_remainder = (remainder == 2'd2) ? 2'd0 : remainder + 2'd1;
  assign following = next_carrier + 9'd1;

  // carriers 256, 257 and 511 take their grid point alone
  assign grid_remainder = (next_carrier == 9'd256 || next_carrier == 9'd257 || next_carrier == 9'd511) ? 2'd0 : remainder;
  assign following_shift = following == 9'd256 || (next_remainder == 2'd0 && following != 9'd258);

  // issue_ready is activate or issue without the drop term, registered one cycle ahead so that
  // the clock gates below stay shallow. A drop follows the FFT output of the same cycle and
  // cannot be known earlier.
  logic issue_ready;
  logic carrier_load;
  logic first_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else if (active && !drop) begin
      issue_ready <= phase == 2'd2 && credits - CREDIT_BITS'(queue_pop) != CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      issue_ready <= phase == 2'd2 && record_count + 2'(record_push) - 2'(drop) != 2'd0;
    end
  end

  assign carrier_load = issue_ready && !drop;
  assign first_load = carrier_load && !active;

  issue_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    issue_ready == (phase == 2'd3 && (active ? credits != CREDIT_BITS'(QUEUE_DEPTH) : record_count != 2'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (activate) begin
      active <= 1'b1;
    end else if (issue) begin
      active <= !finish;
    end else if (drop) begin
      active <= 1'b0;
    end
  end

  logic carrier_clk;

  clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (!rst_n) begin
      next_carrier <= 9'd0;
      remainder <= 2'd0;
    end else if (activate) begin
      next_carrier <= 9'd0;
      remainder <= 2'd0;
    end else begin
      next_carrier <= following;
      remainder <= next_remainder;
    end
  end

  // theta + kk tau, rounded to the table index
  logic carrier_phase_clk;

  clock_gate u_carrier_phase_gate (
    .clk         (clk),
    .enable      (carrier_load),
    .test_enable (scan_en),
    .gated_clk   (carrier_phase_clk)
  );

  always_ff @(posedge carrier_phase_clk) begin
    if (activate) begin
      carrier_phase <= head.theta + 24'h002000;
    end else if (next_carrier == 9'd255) begin
      carrier_phase <= head.theta + 24'h002000 - (head.tau << 8);
    end else begin
      carrier_phase <= carrier_phase + head.tau;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(issue) - CREDIT_BITS'(queue_pop);
    end
  end

  // grid rows G(m) and G(m + 1), each read once
  logic         shift_needed;
  logic [7:0]   next_row;
  logic         fetch;
  logic [1:0]   fetch_delay;
  logic [1:0]   read_delay;
  logic [127:0] row_low;
  logic [127:0] row_high;
  logic         advance;

  assign advance = phase == 2'd0 && active && shift_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_needed <= 1'b0;
      fetch <= 1'b0;
      grid_read_en <= 1'b0;
      fetch_delay <= 2'd0;
      read_delay <= 2'd0;
    end else begin
      fetch_delay <= {fetch_delay[0], fetch};
      read_delay <= {read_delay[0], grid_read_en};
      fetch <= 1'b0;
      grid_read_en <= 1'b0;
      if (activate) begin
        shift_needed <= 1'b1;
        fetch <= 1'b1;
        grid_read_en <= 1'b1;
      end else if (issue) begin
        shift_needed <= following_shift && !finish;
      end else if (advance) begin
        shift_needed <= 1'b0;
        fetch <= 1'b1;
        grid_read_en <= (next_row <= 8'd170);
      end
    end
  end

  logic next_row_clk;

  clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (first_load || advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_row_clk)
  );

  always_ff @(posedge next_row_clk) begin
    if (!rst_n) begin
      next_row <= 8'd0;
    end else if (activate) begin
      next_row <= 8'd1;
    end else begin
      next_row <= next_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      grid_read_bank <= head.grid_bank;
    end
  end

  logic grid_address_clk;

  clock_gate u_grid_address_gate (
    .clk         (clk),
    .enable      (first_load || phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (grid_address_clk)
  );

  always_ff @(posedge grid_address_clk) begin
    if (activate) begin
      grid_read_address <= 8'd0;
    end else begin
      grid_read_address <= next_row;
    end
  end

  logic row_low_clk;
  logic row_high_clk;

  clock_gate u_row_low_gate (
    .clk         (clk),
    .enable      (fetch_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (row_low_clk)
  );

  always_ff @(posedge row_low_clk) begin
    row_low <= row_high;
  end

  clock_gate u_row_high_gate (
    .clk         (clk),
    .enable      (fetch_delay[1] && read_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (row_high_clk)
  );

  always_ff @(posedge row_high_clk) begin
    row_high <= grid_read_data;
  end

  // slot registers
  logic [5:0]  slot_valid;
  logic [8:0]  slot_carrier [6];
  logic [9:0]  slot_index [5];
  logic [1:0]  slot_remainder;
  logic [3:0]  slot_mask;
  logic [1:0]  slot_bank;
  logic [5:0]  slot_shift [3];
  logic [15:0] slot_weight [3:5];
  logic [15:0] weight_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (phase == 2'd3) begin
      slot_valid <= {slot_valid[4:0], issue};
    end
  end

  logic sample_half;
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (phase == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_carrier[0] <= next_carrier;
    slot_index[0] <= carrier_phase[23:14];
    slot_remainder <= grid_remainder;
    slot_mask <= head.mask;
    slot_bank <= {slot_bank[0], head.buffer_bank};
    slot_shift[0] <= head.shift;
    for (int j = 1; j < 6; j++) begin
      slot_carrier[j] <= slot_carrier[j-1];
    end
    for (int j = 1; j < 5; j++) begin
      slot_index[j] <= slot_index[j-1];
    end
    for (int j = 1; j < 3; j++) begin
      slot_shift[j] <= slot_shift[j-1];
    end
    slot_weight[3] <= weight_value;
    for (int j = 4; j < 6; j++) begin
      slot_weight[j] <= slot_weight[j-1];
    end
    sample_half <= slot_carrier[1][8];
  end

  // frequency interpolation, branch b at phase b
  logic [31:0]  low_field;
  logic [31:0]  high_field;
  logic [W-1:0] estimate_i;
  logic [W-1:0] estimate_q;

  // a branch outside the mask gets H = 0. the mask comes from the slot, not the record, because
  // the next frame's record is already at the head while carrier 511 is interpolated.
  assign low_field = row_low[32*phase +: 32] & {32{slot_mask[phase]}};
  assign high_field = row_high[32*phase +: 32] & {32{slot_mask[phase]}};

  frequency_interp #(
    .W (W)
  ) u_interp (
    .clk        (clk),
    .remainder  (slot_remainder),
    .low_i      (low_field[W-1:0]),
    .low_q      (low_field[16 +: W]),
    .high_i     (high_field[W-1:0]),
    .high_q     (high_field[16 +: W]),
    .estimate_i (estimate_i),
    .estimate_q (estimate_q)
  );

  // weight sum and its reciprocal run ahead of the buffer read
  logic [WEIGHT_BITS-1:0] weight_sum;
  logic [WEIGHT_BITS-1:0] weight_shifted;
  logic [15:0]            refined;
  logic [5:0]             exponent;

  channel_power #(
    .W (W)
  ) u_power (
    .clk        (clk),
    .first      (phase == 2'd3),
    .estimate_i (estimate_i),
    .estimate_q (estimate_q),
    .sum        (weight_sum)
  );

  reciprocal #(
    .W (W)
  ) u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (phase == 2'd1),
    .weight   (weight_sum),
    .refined  (refined),
    .exponent (exponent)
  );

  assign weight_shifted = weight_sum >> slot_shift[2];

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_value <= (weight_shifted > WEIGHT_BITS'(16'hffff)) ? 16'hffff : weight_shifted[15:0];
  end

  // symbol buffer read, data three cycles later
  logic [31:0] sample;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= phase == 2'd0 && slot_valid[1];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= slot_bank[1];
    read_address <= slot_carrier[1][7:0];
  end

  always_ff @(posedge clk) begin
    sample <= read_data[{sample_half, phase, 5'd0} +: 32];
  end

  // estimates wait for the samples
  logic [2*W-1:0] estimate_delay [ESTIMATE_DELAY];

  always_ff @(posedge clk) begin
    estimate_delay[0] <= {estimate_q, estimate_i};
    for (int j = 1; j < ESTIMATE_DELAY; j++) begin
      estimate_delay[j] <= estimate_delay[j-1];
    end
  end

  // conj(H) Y over the four branches
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  mrc_accumulate #(
    .W (W)
  ) u_accumulate (
    .clk        (clk),
    .first      (phase == 2'd1),
    .estimate_i (estimate_delay[ESTIMATE_DELAY-1][W-1:0]),
    .estimate_q (estimate_delay[ESTIMATE_DELAY-1][2*W-1:W]),
    .sample_i   (sample[W-1:0]),
    .sample_q   (sample[16 +: W]),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  // Z y1 >> (e + 3), saturated
  logic [15:0] quotient_i;
  logic [15:0] quotient_q;

  quotient #(
    .W (W)
  ) u_quotient (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (phase == 2'd3),
    .sum_i    (sum_i),
    .sum_q    (sum_q),
    .refined  (refined),
    .exponent (exponent),
    .out_i    (quotient_i),
    .out_q    (quotient_q)
  );

  // drift rotation
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  rotator #(
    .IN_BITS  (16),
    .OUT_BITS (16)
  ) u_rotator (
    .clk    (clk),
    .in_i   (quotient_i),
    .in_q   (quotient_q),
    .index  (slot_index[4]),
    .out_i  (rotated_i),
    .out_q  (rotated_q)
  );

  // output queue and port registers
  logic queue_push;

  assign queue_push = phase == 2'd3 && slot_valid[5];

  output_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_carrier (slot_carrier[5]),
    .push_i       (rotated_i),
    .push_q       (rotated_q),
    .push_weight  (slot_weight[5]),
    .pop          (queue_pop),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_weight   (out_weight),
    .out_carrier  (out_carrier)
  );

  // each carrier must reach out_valid within LATENCY_LIMIT cycles of its
  // buffer read. cycles in which out_valid waits on out_ready do not count.
  logic [6:0]             advance_count;
  logic [6:0]             read_stamps [QUEUE_DEPTH];
  logic [STAMP_BITS-1:0]  stamp_write;
  logic [STAMP_BITS-1:0]  stamp_read;
  logic [CREDIT_BITS-1:0] stamp_count;
  logic [6:0]             oldest_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_count <= 7'd0;
      stamp_write <= '0;
      stamp_read <= '0;
      stamp_count <= '0;
    end else begin
      advance_count <= advance_count + 7'(!(out_valid && !out_ready));
      stamp_write <= stamp_write + STAMP_BITS'(read_en);
      stamp_read <= stamp_read + STAMP_BITS'(queue_pop);
      stamp_count <= stamp_count + CREDIT_BITS'(read_en) - CREDIT_BITS'(queue_pop);
      read_to_output: assert (stamp_count == '0 || oldest_age < 7'(LATENCY_LIMIT));
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_stamps[stamp_write] <= advance_count;
    end
  end

  assign oldest_age = advance_count - read_stamps[stamp_read];

endmodule
