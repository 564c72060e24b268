module quotient #(
  parameter int W = demod_pkg::WORD_BITS,
  localparam int SUM_BITS = 2 * W + 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic signed [SUM_BITS-1:0] sum_i,
  input  logic signed [SUM_BITS-1:0] sum_q,
  input  logic [15:0]                refined,
  input  logic [5:0]                 exponent,
  output logic [15:0]                out_i,
  output logic [15:0]                out_q
);

  localparam int HIGH_BITS = SUM_BITS - 16;
  localparam int HIGH_PRODUCT_BITS = HIGH_BITS + 16;
  localparam int PRODUCT_BITS = SUM_BITS + 16;

  logic [3:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:1], start};
    end
  end

  // y1 is at least 2^15, so |Z| of 2^(e + 4) or more saturates, and any
  // smaller Z gives a quotient that fits in 18 bits
  logic signed [SUM_BITS-1:0] sum [2];
  logic [SUM_BITS-1:0]        beyond;
  logic                       oversize [2];

  assign sum[0] = sum_i;
  assign sum[1] = sum_q;

  always_comb begin
    for (int bit_index = 0; bit_index < SUM_BITS; bit_index++) begin
      beyond[bit_index] = bit_index >= 32'(exponent) + 4;
    end
    for (int c = 0; c < 2; c++) begin
      oversize[c] = ((sum[c] ^ {SUM_BITS{sum[c][SUM_BITS-1]}}) & beyond) != '0;
    end
  end

  // partial products, sum split at bit 16 and y1 at bit 8
  logic [23:0]                 low_by_high [2];
  logic [23:0]                 low_by_low [2];
  logic signed [HIGH_BITS+8:0] high_by_high [2];
  logic signed [HIGH_BITS+8:0] high_by_low [2];
  logic [1:0]                  partial_limit;
  logic [1:0]                  partial_negative;
  logic                        partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int c = 0; c < 2; c++) begin
      low_by_high[c] <= sum[c][15:0] * refined[15:8];
      low_by_low[c] <= sum[c][15:0] * refined[7:0];
      high_by_high[c] <= $signed(sum[c][SUM_BITS-1:16]) * $signed({1'b0, refined[15:8]});
      high_by_low[c] <= $signed(sum[c][SUM_BITS-1:16]) * $signed({1'b0, refined[7:0]});
      partial_limit[c] <= oversize[c];
      partial_negative[c] <= sum[c][SUM_BITS-1];
    end
  end

  // products of each half
  logic [31:0]                         low_product [2];
  logic signed [HIGH_PRODUCT_BITS-1:0] high_product [2];
  logic [1:0]                          half_limit;
  logic [1:0]                          half_negative;
  logic                                half_clk;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int c = 0; c < 2; c++) begin
      low_product[c] <= ({8'd0, low_by_high[c]} << 8) + {8'd0, low_by_low[c]};
      high_product[c] <= (HIGH_PRODUCT_BITS'(high_by_high[c]) <<< 8) + HIGH_PRODUCT_BITS'(high_by_low[c]);
    end
    half_limit <= partial_limit;
    half_negative <= partial_negative;
  end

  // whole product
  logic signed [PRODUCT_BITS-1:0] product [2];
  logic [1:0]                     product_limit;
  logic [1:0]                     product_negative;
  logic                           product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int c = 0; c < 2; c++) begin
      product[c] <= {high_product[c] + HIGH_PRODUCT_BITS'(low_product[c][31:16]), low_product[c][15:0]};
    end
    product_limit <= half_limit;
    product_negative <= half_negative;
  end

  // 18-bit window at e + 3, saturated
  logic [5:0]         shift;
  logic signed [17:0] window [2];
  logic [15:0]        limited [2];

  assign shift = exponent + 6'd3;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      window[c] = 18'(product[c] >>> shift);
      if (product_limit[c]) begin
        limited[c] = product_negative[c] ? 16'h8000 : 16'h7fff;
      end else if (window[c] > 18'sd32767) begin
        limited[c] = 16'h7fff;
      end else if (window[c] < -18'sd32768) begin
        limited[c] = 16'h8000;
      end else begin
        limited[c] = window[c][15:0];
      end
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_i <= limited[0];
    out_q <= limited[1];
  end

endmodule
