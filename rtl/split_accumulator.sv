module split_accumulator #(
  parameter int WIDTH = 48,
  parameter int LOW_BITS = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             add,
  input  logic [WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum
);

  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  // the carry out of the low half reaches the high half one cycle later,
  // so the sum is final two cycles after the last add
  logic [LOW_BITS-1:0]  low;
  logic [HIGH_BITS-1:0] high;
  logic                 carry;
  logic [LOW_BITS:0]    low_sum;
  logic [LOW_BITS-1:0]  low_operand;
  logic [HIGH_BITS-1:0] high_operand;

  assign low_operand = add ? operand[LOW_BITS-1:0] : '0;
  assign high_operand = add ? operand[WIDTH-1:LOW_BITS] : '0;
  assign low_sum = {1'b0, low} + {1'b0, low_operand};

  // The gate stays open while a carry is pending, so that the last carry still reaches the
  // high half in the cycle after the last add.
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (clear || add || carry),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (clear) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[LOW_BITS-1:0];
      carry <= low_sum[LOW_BITS];
      high <= high + high_operand + HIGH_BITS'(carry);
    end
  end

  assign sum = {high, low};

endmodule
