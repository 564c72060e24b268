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

  // gather carriers k and k + 256 of the four branches
  logic [255:0] row;

  always_ff @(posedge clk) begin
    for (int field = 0; field < 8; field++) begin
      if (fft_valid && fft_index[2:0] == 3'(field)) begin
        row[32*field +: 32] <= {16'($signed(fft_q)), 16'($signed(fft_i))};
      end
    end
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

  always_ff @(posedge clk) begin
    if (write_a || read_en) begin
      address_a <= write_a ? row_address : read_address;
    end
    if (write_b || read_en) begin
      address_b <= write_b ? row_address : read_address;
    end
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

  always_ff @(posedge clk) begin
    if (returning_a) begin
      held_a <= macro_data_a;
    end
    if (returning_b) begin
      held_b <= macro_data_b;
    end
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
