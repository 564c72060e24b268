module symbol_buffer #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fft_valid,
  input  logic [W-1:0] fft_i,
  input  logic [W-1:0] fft_q,
  input  logic [10:0]  fft_index,
  input  logic         frame_active,
  input  logic         frame_bank,

  input  logic         read_en,
  input  logic         read_bank,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  output logic         stored_bank
);

  // gather carriers k and k + 256 of the four branches, one gate per field
  logic [255:0] row;

  for (genvar field = 0; field < 8; field++) begin : g_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (fft_valid && fft_index[2:0] == 3'(field)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge row_clk) begin
      stored <= {16'($signed(fft_q)), 16'($signed(fft_i))};
    end

    assign row[32*field +: 32] = stored;
  end

  // row k, the even position j = fft_index[10:2] bit-reversed
  logic       row_complete;
  logic [7:0] row_address;

  assign row_complete = fft_valid && fft_index[2:0] == 3'd7 && frame_active;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      row_address[b] = fft_index[10-b];
    end
  end

  // macro inputs, a write wins over a read
  logic       write_a;
  logic       write_b;
  logic       enable_a;
  logic       enable_b;
  logic       store_a;
  logic       store_b;
  logic [7:0] address_a;
  logic [7:0] address_b;

  assign write_a = row_complete && !frame_bank;
  assign write_b = row_complete && frame_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      store_a <= 1'b0;
      store_b <= 1'b0;
    end else begin
      enable_a <= write_a || (read_en && !read_bank);
      enable_b <= write_b || (read_en && read_bank);
      store_a <= write_a;
      store_b <= write_b;
      read_write_conflict: assert (!(read_en && row_complete && read_bank == frame_bank));
    end
  end

  logic address_a_clk;
  logic address_b_clk;

  clock_gate u_address_a_gate (
    .clk         (clk),
    .enable      (write_a || read_en),
    .test_enable (scan_en),
    .gated_clk   (address_a_clk)
  );

  clock_gate u_address_b_gate (
    .clk         (clk),
    .enable      (write_b || read_en),
    .test_enable (scan_en),
    .gated_clk   (address_b_clk)
  );

  always_ff @(posedge address_a_clk) begin
    address_a <= write_a ? row_address : read_address;
  end

  always_ff @(posedge address_b_clk) begin
    address_b <= write_b ? row_address : read_address;
  end

  logic [255:0] macro_data_a;
  logic [255:0] macro_data_b;

  sram_256x256 u_bank_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a),
    .write      (store_a),
    .address    (address_a),
    .write_data (row),
    .read_data  (macro_data_a)
  );

  sram_256x256 u_bank_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b),
    .write      (store_b),
    .address    (address_b),
    .write_data (row),
    .read_data  (macro_data_b)
  );

  // read registers, one per bank
  logic         returning_a;
  logic         returning_b;
  logic         selected_bank;
  logic [255:0] held_a;
  logic [255:0] held_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_a <= 1'b0;
      returning_b <= 1'b0;
      selected_bank <= 1'b0;
    end else begin
      returning_a <= enable_a && !store_a;
      returning_b <= enable_b && !store_b;
      if (returning_a || returning_b) begin
        selected_bank <= returning_b;
      end
    end
  end

  logic held_a_clk;
  logic held_b_clk;

  clock_gate u_held_a_gate (
    .clk         (clk),
    .enable      (returning_a),
    .test_enable (scan_en),
    .gated_clk   (held_a_clk)
  );

  clock_gate u_held_b_gate (
    .clk         (clk),
    .enable      (returning_b),
    .test_enable (scan_en),
    .gated_clk   (held_b_clk)
  );

  always_ff @(posedge held_a_clk) begin
    held_a <= macro_data_a;
  end

  always_ff @(posedge held_b_clk) begin
    held_b <= macro_data_b;
  end

  assign read_data = selected_bank ? held_b : held_a;

  // bank of the last frame stored completely
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_bank <= 1'b0;
    end else if (row_complete && fft_index[10:3] == 8'hff) begin
      stored_bank <= frame_bank;
    end
  end

endmodule
