module async_fifo #(
  parameter int WORD_BITS = 130
) (
  // write side
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_link_rst_n,
  input  logic                 scan_en,
  output logic                 write_clear,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_word,

  // read side
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  output logic                 read_clear,
  output logic                 read_available,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 read_pop,
  input  logic                 read_hold
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // pointers and their synchronized copies
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic       full;
  logic       write_enable;

  // clear handshake
  logic       reset_now;
  logic       clear_taken;
  logic       armed;
  logic       clear_seen;
  logic       read_cleared;
  logic       ready;

  // write side clear, held until the read side has taken it
  assign reset_now = !(write_rst_n & write_link_rst_n);

  sync_bit u_taken_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_cleared),
    .q(clear_taken)
  );

  always_ff @(posedge write_clk) begin
    if (reset_now) begin
      write_clear <= 1'b1;
    end else if (clear_taken && armed) begin
      write_clear <= 1'b0;
    end
  end

  // a fresh acknowledge: low first, then high
  always_ff @(posedge write_clk) begin
    if (!write_clear) begin
      armed <= 1'b0;
    end else if (!clear_taken) begin
      armed <= 1'b1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );
  end

  assign full = (write_gray ^ read_gray_seen) == 4'b1100;
  assign write_enable = write_valid & !full & !write_clear;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  // storage, one clock gate per entry
  logic [WORD_BITS-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable && write_binary[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign entries[i] = stored;
  end

  // read side
  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[i]),
      .q(write_gray_seen[i])
    );
  end

  sync_bit u_clear_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_clear),
    .q(clear_seen)
  );

  // after a read-side reset, wait for the write side to pass through its clear
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_cleared <= 1'b0;
      ready <= 1'b0;
    end else begin
      read_cleared <= clear_seen & !read_hold;
      if (read_cleared) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || (clear_seen && !read_hold)) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_pop) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= to_gray(read_binary + 4'd1);
    end
  end

  assign read_clear = clear_seen;
  assign read_available = ready & !clear_seen & (write_gray_seen != read_gray);
  assign read_word = entries[read_binary[2:0]];

endmodule
