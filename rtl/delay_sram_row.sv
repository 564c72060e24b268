module delay_sram_row #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [7:0]   address,
  input  logic         write,
  input  logic [W-1:0] write_i,
  input  logic [W-1:0] write_q,
  output logic [W-1:0] read_i,
  output logic [W-1:0] read_q
);

  // each sample makes one access of a two-word row, an even address writing the
  // finished row before it and an odd address reading the row two ahead
  logic       odd;
  logic [6:0] row_next;

  assign odd = address[0];
  assign row_next = odd ? address[7:1] + 7'd2 : address[7:1] - 7'd1;

  // macro inputs
  logic       enable;
  logic       write_row;
  logic [6:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write_row <= 1'b0;
    end else begin
      enable <= request;
      write_row <= ~odd;
    end
  end

  always_ff @(posedge clk) begin
    row <= row_next;
  end

  // row being built from the stage results
  logic [1:0]  select;
  logic [63:0] stored;

  always_ff @(posedge clk) begin
    select <= address[1:0];
  end

  always_ff @(posedge clk) begin
    if (write && select[0]) begin
      stored[63:32] <= {16'($signed(write_q)), 16'($signed(write_i))};
    end
    if (write && !select[0]) begin
      stored[31:0] <= {16'($signed(write_q)), 16'($signed(write_i))};
    end
  end

  logic [63:0] data;

  sram_128x64 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write_row),
    .address    (row),
    .write_data (stored),
    .read_data  (data)
  );

  // two captured rows, since a row is read before the previous one is used up
  logic        loaded;
  logic        loaded_slot;
  logic [63:0] captured [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= enable & ~write_row;
    end
  end

  always_ff @(posedge clk) begin
    loaded_slot <= row[0];
    if (loaded) begin
      captured[loaded_slot] <= data;
    end
  end

  logic [31:0] selected;

  assign selected = select[0] ? captured[select[1]][63:32] : captured[select[1]][31:0];
  assign read_i = selected[W-1:0];
  assign read_q = selected[W+15:16];

endmodule
