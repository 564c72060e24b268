module time_interp #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_end,

  input  logic         frame_ready,
  input  logic         ready_output,
  input  logic         ready_bank,
  input  logic [7:0]   ready_symbol,
  input  logic [3:0]   ready_scale_count,
  input  logic [23:0]  ready_theta,
  input  logic [23:0]  ready_tau,
  input  logic [5:0]   ready_weight,
  input  logic [3:0]   ready_mask,
  input  logic [31:0]  ready_new_symbols,
  input  logic [31:0]  ready_old_symbols,
  input  logic [15:0]  ready_new_counts,
  input  logic [15:0]  ready_old_counts,

  output logic         history_read_en,
  output logic [7:0]   history_read_address,
  input  logic         history_read_grant,
  input  logic [255:0] history_read_data,

  output logic         grid_ready,
  output logic         grid_output,
  output logic         grid_bank,
  output logic [23:0]  grid_theta,
  output logic [23:0]  grid_tau,
  output logic [5:0]   grid_weight,
  output logic [3:0]   grid_mask,

  input  logic         grid_read_en,
  input  logic         grid_read_bank,
  input  logic [7:0]   grid_read_address,
  output logic [127:0] grid_read_data
);

  localparam int LAST_ROW = 170;
  localparam int GRID_DEADLINE = 400;

  function automatic logic [256*12-1:0] fraction_table();
    for (int entry = 0; entry < 256; entry++) begin
      fraction_table[12 * entry +: 12] = demod_pkg::slope_fraction(8'(entry >> 4), 8'(entry & 15));
    end
  endfunction

  localparam logic [256*12-1:0] FRACTIONS = fraction_table();

  // with amount = 9 + c - c_obs, (R 2^9) >> amount is floor(R / 2^t) for t > 0 and R 2^-t otherwise
  function automatic logic [W-1:0] rescale(input logic [W-1:0] value, input logic [4:0] amount);
    logic signed [W+8:0] shifted;
    shifted = $signed({value, 9'd0}) >>> amount;
    if (shifted[W+8:W-1] != '0 && shifted[W+8:W-1] != '1) begin
      rescale = {shifted[W+8], {(W - 1){!shifted[W+8]}}};
    end else begin
      rescale = shifted[W-1:0];
    end
  endfunction

  // frame record
  logic        busy;
  logic [7:0]  symbol;
  logic [3:0]  scale_count;
  logic [7:0]  new_symbols [4];
  logic [7:0]  old_symbols [4];
  logic [3:0]  new_counts [4];
  logic [3:0]  old_counts [4];
  logic        record_clk;
  logic        ages_clk;

  // The next frame can start right after this one's last FFT output, before the decision, so the
  // frame's fields are taken with frame_end and its ages and output flag on frame_ready.
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  clock_gate u_ages_gate (
    .clk         (clk),
    .enable      (frame_ready),
    .test_enable (scan_en),
    .gated_clk   (ages_clk)
  );

  always_ff @(posedge record_clk) begin
    grid_bank <= ready_bank;
    grid_theta <= ready_theta;
    grid_tau <= ready_tau;
    grid_weight <= ready_weight;
    grid_mask <= ready_mask;
    symbol <= ready_symbol;
    scale_count <= ready_scale_count;
  end

  always_ff @(posedge ages_clk) begin
    grid_output <= ready_output;
    for (int q = 0; q < 4; q++) begin
      new_symbols[q] <= ready_new_symbols[8 * q +: 8];
      old_symbols[q] <= ready_old_symbols[8 * q +: 8];
      new_counts[q] <= ready_new_counts[4 * q +: 4];
      old_counts[q] <= ready_old_counts[4 * q +: 4];
    end
  end

  // per phase: shifts at once, slope fractions one phase per cycle
  logic [3:0]        setup;
  logic [1:0]        setup_phase;
  logic [4:0]        shifts_new [4];
  logic [4:0]        shifts_old [4];
  logic [11:0]       fractions [4];
  logic [7:0]        age;
  logic [7:0]        spacing;
  logic              lookup_valid;
  logic              lookup_used;
  logic [1:0]        lookup_phase;
  logic [7:0]        lookup_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 4'd0;
      setup_phase <= 2'd0;
      lookup_valid <= 1'b0;
    end else begin
      if (frame_ready) begin
        setup <= 4'b0001;
      end else begin
        setup <= setup << 1;
      end
      setup_phase <= frame_ready ? 2'd0 : setup_phase + 2'd1;
      lookup_valid <= |setup;
    end
  end

  assign age = symbol - new_symbols[setup_phase];
  assign spacing = new_symbols[setup_phase] - old_symbols[setup_phase];

  logic shifts_clk;

  clock_gate u_shifts_gate (
    .clk         (clk),
    .enable      (setup[0]),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    for (int q = 0; q < 4; q++) begin
      shifts_new[q] <= 5'd9 + 5'(scale_count) - 5'(new_counts[q]);
      shifts_old[q] <= 5'd9 + 5'(scale_count) - 5'(old_counts[q]);
    end
  end

  always_ff @(posedge clk) begin
    lookup_phase <= setup_phase;
    lookup_used <= age >= 8'd1 && age <= 8'd15 && spacing >= 8'd1 && spacing <= 8'd15;
    lookup_index <= {age[3:0], spacing[3:0]};
  end

  // one gate per phase
  for (genvar q = 0; q < 4; q++) begin : g_fraction
    logic fraction_clk;

    clock_gate u_fraction_gate (
      .clk         (clk),
      .enable      (lookup_valid && lookup_phase == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (fraction_clk)
    );

    logic [11:0] fraction;

    always_ff @(posedge fraction_clk) begin
      fraction <= lookup_used ? FRACTIONS[12 * lookup_index +: 12] : 12'd0;
    end

    assign fractions[q] = fraction;
  end

  // history reads, one row per granted cycle
  logic       reading;
  logic [7:0] read_row;
  logic       read_granted;
  logic       setup_done;

  assign history_read_en = reading;
  assign history_read_address = read_row;
  assign read_granted = reading && history_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      setup_done <= 1'b0;
    end else begin
      if (frame_ready) begin
        busy <= 1'b1;
      end else if (grid_ready) begin
        busy <= 1'b0;
      end
      setup_done <= lookup_valid && lookup_phase == 2'd3;
      if (setup_done) begin
        reading <= 1'b1;
      end else if (read_granted && read_row == 8'(LAST_ROW)) begin
        reading <= 1'b0;
      end
    end
  end

  logic read_row_clk;

  clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (setup_done || read_granted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_row_clk)
  );

  always_ff @(posedge read_row_clk) begin
    if (!rst_n) begin
      read_row <= 8'd0;
    end else if (setup_done) begin
      read_row <= 8'd0;
    end else begin
      read_row <= read_row + 8'd1;
    end
  end

  // row pipeline: access, macro output, row register; the row's phase values are picked meanwhile
  logic [2:0]        row_valid;
  logic [7:0]        row_number [3];
  logic [4:0]        row_shift_new;
  logic [4:0]        row_shift_old;
  logic [11:0]       row_fraction;
  logic [255:0]      row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 3'd0;
    end else begin
      row_valid <= {row_valid[1:0], read_granted};
    end
  end

  always_ff @(posedge clk) begin
    row_number[0] <= read_row;
    row_number[1] <= row_number[0];
    row_number[2] <= row_number[1];
    row_shift_new <= shifts_new[row_number[1][1:0]];
    row_shift_old <= shifts_old[row_number[1][1:0]];
    row_fraction <= fractions[row_number[1][1:0]];
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= history_read_data;
  end

  // both observations at the frame's scaling, and their difference
  logic              align_valid;
  logic [7:0]        align_row;
  logic [11:0]       align_fraction;
  logic [W-1:0]      newest [8];
  logic signed [W:0] difference [8];
  logic [W-1:0]      rescaled_new [8];
  logic [W-1:0]      rescaled_old [8];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      rescaled_new[part] = rescale(row[16 * part +: W], row_shift_new);
      rescaled_old[part] = rescale(row[128 + 16 * part +: W], row_shift_old);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= row_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    align_row <= row_number[2];
    align_fraction <= row_fraction;
    for (int part = 0; part < 8; part++) begin
      newest[part] <= rescaled_new[part];
      difference[part] <= $signed({rescaled_new[part][W-1], rescaled_new[part]})
                        - $signed({rescaled_old[part][W-1], rescaled_old[part]});
    end
  end

  // fraction times difference, fraction split at bit 6
  logic                product_valid;
  logic [7:0]          product_row;
  logic [W-1:0]        product_base [8];
  logic signed [W+6:0] product_low [8];
  logic signed [W+6:0] product_high [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_row <= align_row;
    for (int part = 0; part < 8; part++) begin
      product_base[part] <= newest[part];
      product_low[part] <= difference[part] * $signed({1'b0, align_fraction[5:0]});
      product_high[part] <= difference[part] * $signed({1'b0, align_fraction[11:6]});
    end
  end

  // G = sat(floor((256 R1 + f (R1 - R0)) / 256)), written with the macro controls in the same edge
  function automatic logic [15:0] grid_value(input logic [W-1:0] base, input logic signed [W+6:0] low,
                                             input logic signed [W+6:0] high);
    logic signed [W+13:0] total;
    logic signed [W+5:0]  scaled;
    total = ((W+14)'($signed(base)) <<< 8) + ((W+14)'(high) <<< 6) + (W+14)'(low);
    scaled = (W+6)'(total >>> 8);
    if (scaled > (W+6)'((1 <<< (W - 1)) - 1)) begin
      grid_value = 16'((1 <<< (W - 1)) - 1);
    end else if (scaled < -(W+6)'(1 <<< (W - 1))) begin
      grid_value = 16'(-(1 <<< (W - 1)));
    end else begin
      grid_value = 16'(scaled);
    end
  endfunction

  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic         grid_a_enable;
  logic         grid_a_write;
  logic [7:0]   grid_a_address;
  logic         grid_b_enable;
  logic         grid_b_write;
  logic [7:0]   grid_b_address;
  logic [127:0] grid_write_data;
  logic [127:0] grid_a_data;
  logic [127:0] grid_b_data;

  assign write_a = product_valid && !grid_bank;
  assign write_b = product_valid && grid_bank;
  assign read_a = grid_read_en && !grid_read_bank;
  assign read_b = grid_read_en && grid_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_a_enable <= 1'b0;
      grid_a_write <= 1'b0;
      grid_b_enable <= 1'b0;
      grid_b_write <= 1'b0;
    end else begin
      grid_a_enable <= write_a || read_a;
      grid_a_write <= write_a;
      grid_b_enable <= write_b || read_b;
      grid_b_write <= write_b;
    end
  end

  always_ff @(posedge clk) begin
    grid_a_address <= write_a ? product_row : grid_read_address;
    grid_b_address <= write_b ? product_row : grid_read_address;
    for (int part = 0; part < 8; part++) begin
      grid_write_data[16 * part +: 16] <= grid_value(product_base[part], product_low[part], product_high[part]);
    end
  end

  sram_256x128 u_grid_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (grid_a_enable),
    .write      (grid_a_write),
    .address    (grid_a_address),
    .write_data (grid_write_data),
    .read_data  (grid_a_data)
  );

  sram_256x128 u_grid_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (grid_b_enable),
    .write      (grid_b_write),
    .address    (grid_b_address),
    .write_data (grid_write_data),
    .read_data  (grid_b_data)
  );

  // grid complete one cycle after its last write
  logic last_write;
  logic [1:0] read_bank_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      grid_ready <= 1'b0;
    end else begin
      last_write <= product_valid && product_row == 8'(LAST_ROW);
      grid_ready <= last_write;
    end
  end

  // read port, two cycles
  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], grid_read_bank};
  end

  assign grid_read_data = read_bank_delay[1] ? grid_b_data : grid_a_data;

  // checks
  logic [8:0] since_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= 9'd0;
    end else if (frame_end) begin
      since_end <= 9'd1;
    end else if (since_end != 9'd0 && since_end != 9'd511) begin
      since_end <= since_end + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      grid_deadline: assert (!grid_ready || (since_end != 9'd0 && since_end <= 9'(GRID_DEADLINE)));
      ready_while_busy: assert (!(frame_ready && busy));
      read_meets_write: assert (!(write_a && read_a) && !(write_b && read_b));
    end
  end

endmodule
