module delay_sram_pair #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [8:0]   address,
  input  logic         write,
  input  logic [W-1:0] write_i,
  input  logic [W-1:0] write_q,
  output logic [W-1:0] read_i,
  output logic [W-1:0] read_q
);

  // bank a holds the even addresses and bank b the odd ones
  // a word is in its capture register three cycles after the request and samples may
  // come in every cycle, so each sample reads the word of the sample two ahead in its
  // own bank while the result of the sample before it goes into the other bank
  logic odd;

  assign odd = address[0];

  // macro inputs
  logic       enable_a;
  logic       enable_b;
  logic       write_a;
  logic       write_b;
  logic [7:0] row_a;
  logic [7:0] row_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      enable_a <= request;
      enable_b <= request;
      write_a <= odd;
      write_b <= ~odd;
    end
  end

  always_ff @(posedge clk) begin
    row_a <= odd ? address[8:1] : address[8:1] + 8'd1;
    row_b <= odd ? address[8:1] + 8'd1 : address[8:1] - 8'd1;
  end

  logic [31:0] stored;

  always_ff @(posedge clk) begin
    if (write) begin
      stored <= {16'($signed(write_q)), 16'($signed(write_i))};
    end
  end

  logic [31:0] data_a;
  logic [31:0] data_b;

  sram_256x32 u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a),
    .write      (write_a),
    .address    (row_a),
    .write_data (stored),
    .read_data  (data_a)
  );

  sram_256x32 u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b),
    .write      (write_b),
    .address    (row_b),
    .write_data (stored),
    .read_data  (data_b)
  );

  // capture each read, held until its sample arrives
  logic        loaded_a;
  logic        loaded_b;
  logic [31:0] captured_a;
  logic [31:0] captured_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_a <= 1'b0;
      loaded_b <= 1'b0;
    end else begin
      loaded_a <= enable_a & ~write_a;
      loaded_b <= enable_b & ~write_b;
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_a) begin
      captured_a <= data_a;
    end
    if (loaded_b) begin
      captured_b <= data_b;
    end
  end

  logic select_b;

  always_ff @(posedge clk) begin
    select_b <= odd;
  end

  assign read_i = select_b ? captured_b[W-1:0] : captured_a[W-1:0];
  assign read_q = select_b ? captured_b[W+15:16] : captured_a[W+15:16];

endmodule
