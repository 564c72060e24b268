module frequency_interp #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic [1:0]   remainder,
  input  logic [W-1:0] low_i,
  input  logic [W-1:0] low_q,
  input  logic [W-1:0] high_i,
  input  logic [W-1:0] high_q,
  output logic [W-1:0] estimate_i,
  output logic [W-1:0] estimate_q
);

  localparam int SUM_BITS = W + 2;
  localparam int PRODUCT_BITS = W + 9;
  localparam int SCALED_BITS = W + 10;

  // weighted sum of the two grid points
  logic signed [W-1:0]        low_part [2];
  logic signed [W-1:0]        high_part [2];
  logic signed [SUM_BITS-1:0] weighted [2];
  logic                       grid_point;

  assign low_part[0] = low_i;
  assign low_part[1] = low_q;
  assign high_part[0] = high_i;
  assign high_part[1] = high_q;

  always_ff @(posedge clk) begin
    grid_point <= remainder == 2'd0;
    for (int c = 0; c < 2; c++) begin
      case (remainder)
        2'd1: weighted[c] <= (SUM_BITS'(low_part[c]) <<< 1) + SUM_BITS'(high_part[c]);
        2'd2: weighted[c] <= SUM_BITS'(low_part[c]) + (SUM_BITS'(high_part[c]) <<< 1);
        default: weighted[c] <= SUM_BITS'(low_part[c]);
      endcase
    end
  end

  // times 85
  logic signed [PRODUCT_BITS-1:0] times85 [2];
  logic                           grid_point_delayed;

  always_ff @(posedge clk) begin
    grid_point_delayed <= grid_point;
    for (int c = 0; c < 2; c++) begin
      if (grid_point) begin
        times85[c] <= PRODUCT_BITS'(weighted[c]);
      end else begin
        times85[c] <= (PRODUCT_BITS'(weighted[c]) <<< 6) + (PRODUCT_BITS'(weighted[c]) <<< 4)
                    + (PRODUCT_BITS'(weighted[c]) <<< 2) + PRODUCT_BITS'(weighted[c]);
      end
    end
  end

  // times 257 over 2^16, not saturated: the two weights times 21845 / 2^16
  // add up to less than one, so the result stays within the word
  logic signed [SCALED_BITS-1:0] scaled [2];
  logic signed [SCALED_BITS-1:0] quotient [2];
  logic signed [W-1:0]           result [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaled[c] = SCALED_BITS'(times85[c]) + SCALED_BITS'(times85[c] >>> 8);
      quotient[c] = scaled[c] >>> 8;
      result[c] = grid_point_delayed ? times85[c][W-1:0] : quotient[c][W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    estimate_i <= result[0];
    estimate_q <= result[1];
  end

endmodule
