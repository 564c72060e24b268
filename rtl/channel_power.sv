module channel_power #(
  parameter int W = demod_pkg::WORD_BITS,
  localparam int SUM_BITS = 2 * W + 2
) (
  input  logic                clk,
  input  logic                first,
  input  logic [W-1:0]        estimate_i,
  input  logic [W-1:0]        estimate_q,
  output logic [SUM_BITS-1:0] sum
);

  localparam int BRANCH_BITS = 2 * W + 1;

  logic signed [W-1:0] h_i;
  logic signed [W-1:0] h_q;

  assign h_i = estimate_i;
  assign h_q = estimate_q;

  // partial products, split at bit 8
  logic signed [2*W-9:0] ii_high, qq_high;
  logic signed [W+8:0]   ii_low, qq_low;
  logic [1:0]            first_delayed;

  always_ff @(posedge clk) begin
    ii_high <= h_i * $signed(estimate_i[W-1:8]);
    qq_high <= h_q * $signed(estimate_q[W-1:8]);
    ii_low  <= h_i * $signed({1'b0, estimate_i[7:0]});
    qq_low  <= h_q * $signed({1'b0, estimate_q[7:0]});
    first_delayed <= {first_delayed[0], first};
  end

  // squared magnitude of one branch
  logic signed [BRANCH_BITS-1:0] branch;

  always_ff @(posedge clk) begin
    branch <= (BRANCH_BITS'(ii_high) <<< 8) + BRANCH_BITS'(ii_low)
            + (BRANCH_BITS'(qq_high) <<< 8) + BRANCH_BITS'(qq_low);
  end

  // sum over the four branches
  always_ff @(posedge clk) begin
    if (first_delayed[1]) begin
      sum <= SUM_BITS'(branch);
    end else begin
      sum <= sum + SUM_BITS'(branch);
    end
  end

endmodule
