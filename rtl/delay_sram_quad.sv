module delay_sram_quad #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [9:0]   address,
  input  logic         write,
  input  logic [W-1:0] write_i,
  input  logic [W-1:0] write_q,
  output logic [W-1:0] read_i,
  output logic [W-1:0] read_q
);

  // bank a holds the even addresses and bank b the odd ones, each two macros deep
  // a word is in its capture register three cycles after the request and samples may
  // come in every cycle, so each sample reads the word of the sample two ahead in its
  // own bank while the result of the sample before it goes into the other bank
  logic       odd;
  logic [8:0] word_a;
  logic [8:0] word_b;

  assign odd = address[0];
  assign word_a = odd ? address[9:1] : address[9:1] + 9'd1;
  assign word_b = odd ? address[9:1] + 9'd1 : address[9:1] - 9'd1;

  // macro inputs
  logic       enable_a0;
  logic       enable_a1;
  logic       enable_b0;
  logic       enable_b1;
  logic       write_a;
  logic       write_b;
  logic [7:0] row_a;
  logic [7:0] row_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a0 <= 1'b0;
      enable_a1 <= 1'b0;
      enable_b0 <= 1'b0;
      enable_b1 <= 1'b0;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      enable_a0 <= request & ~word_a[8];
      enable_a1 <= request & word_a[8];
      enable_b0 <= request & ~word_b[8];
      enable_b1 <= request & word_b[8];
      write_a <= odd;
      write_b <= ~odd;
    end
  end

  always_ff @(posedge clk) begin
    row_a <= word_a[7:0];
    row_b <= word_b[7:0];
  end

  logic [31:0] stored;

  always_ff @(posedge clk) begin
    if (write) begin
      stored <= {16'($signed(write_q)), 16'($signed(write_i))};
    end
  end

  logic [31:0] data_a0;
  logic [31:0] data_a1;
  logic [31:0] data_b0;
  logic [31:0] data_b1;

  sram_256x32 u_ram_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a0),
    .write      (write_a),
    .address    (row_a),
    .write_data (stored),
    .read_data  (data_a0)
  );

  sram_256x32 u_ram_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_a1),
    .write      (write_a),
    .address    (row_a),
    .write_data (stored),
    .read_data  (data_a1)
  );

  sram_256x32 u_ram_b0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b0),
    .write      (write_b),
    .address    (row_b),
    .write_data (stored),
    .read_data  (data_b0)
  );

  sram_256x32 u_ram_b1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_b1),
    .write      (write_b),
    .address    (row_b),
    .write_data (stored),
    .read_data  (data_b1)
  );

  // capture each read, held until its sample arrives
  logic        loaded_a0;
  logic        loaded_a1;
  logic        loaded_b0;
  logic        loaded_b1;
  logic [31:0] captured_a0;
  logic [31:0] captured_a1;
  logic [31:0] captured_b0;
  logic [31:0] captured_b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_a0 <= 1'b0;
      loaded_a1 <= 1'b0;
      loaded_b0 <= 1'b0;
      loaded_b1 <= 1'b0;
    end else begin
      loaded_a0 <= enable_a0 & ~write_a;
      loaded_a1 <= enable_a1 & ~write_a;
      loaded_b0 <= enable_b0 & ~write_b;
      loaded_b1 <= enable_b1 & ~write_b;
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_a0) begin
      captured_a0 <= data_a0;
    end
    if (loaded_a1) begin
      captured_a1 <= data_a1;
    end
    if (loaded_b0) begin
      captured_b0 <= data_b0;
    end
    if (loaded_b1) begin
      captured_b1 <= data_b1;
    end
  end

  logic [1:0]  select;
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    select <= {address[0], address[9]};
  end

  always_comb begin
    case (select)
      2'd0: selected = captured_a0;
      2'd1: selected = captured_a1;
      2'd2: selected = captured_b0;
      default: selected = captured_b1;
    endcase
  end

  assign read_i = selected[W-1:0];
  assign read_q = selected[W+15:16];

endmodule
