module mrc_accumulate #(
  parameter int W = demod_pkg::WORD_BITS,
  localparam int SUM_BITS = 2 * W + 3
) (
  input  logic                       clk,
  input  logic                       first,
  input  logic [W-1:0]               estimate_i,
  input  logic [W-1:0]               estimate_q,
  input  logic [W-1:0]               sample_i,
  input  logic [W-1:0]               sample_q,
  output logic signed [SUM_BITS-1:0] sum_i,
  output logic signed [SUM_BITS-1:0] sum_q
);

  localparam int BRANCH_BITS = 2 * W + 1;

  logic signed [W-1:0] h_i;
  logic signed [W-1:0] h_q;
  logic signed [W-9:0] y_i_high;
  logic signed [W-9:0] y_q_high;
  logic signed [8:0]   y_i_low;
  logic signed [8:0]   y_q_low;

  assign h_i = estimate_i;
  assign h_q = estimate_q;
  assign y_i_high = sample_i[W-1:8];
  assign y_q_high = sample_q[W-1:8];
  assign y_i_low = {1'b0, sample_i[7:0]};
  assign y_q_low = {1'b0, sample_q[7:0]};

  // partial products, split at bit 8 of the sample
  logic signed [2*W-9:0] ii_high, qq_high, iq_high, qi_high;
  logic signed [W+8:0]   ii_low, qq_low, iq_low, qi_low;
  logic [1:0]            first_delayed;

  always_ff @(posedge clk) begin
    ii_high <= h_i * y_i_high;
    qq_high <= h_q * y_q_high;
    iq_high <= h_i * y_q_high;
    qi_high <= h_q * y_i_high;
    ii_low  <= h_i * y_i_low;
    qq_low  <= h_q * y_q_low;
    iq_low  <= h_i * y_q_low;
    qi_low  <= h_q * y_i_low;
    first_delayed <= {first_delayed[0], first};
  end

  // conj(h) y of one branch
  logic signed [BRANCH_BITS-1:0] branch_i;
  logic signed [BRANCH_BITS-1:0] branch_q;

  always_ff @(posedge clk) begin
    branch_i <= (BRANCH_BITS'(ii_high) <<< 8) + BRANCH_BITS'(ii_low)
              + (BRANCH_BITS'(qq_high) <<< 8) + BRANCH_BITS'(qq_low);
    branch_q <= (BRANCH_BITS'(iq_high) <<< 8) + BRANCH_BITS'(iq_low)
              - (BRANCH_BITS'(qi_high) <<< 8) - BRANCH_BITS'(qi_low);
  end

  // sum over the four branches
  always_ff @(posedge clk) begin
    if (first_delayed[1]) begin
      sum_i <= SUM_BITS'(branch_i);
      sum_q <= SUM_BITS'(branch_q);
    end else begin
      sum_i <= sum_i + SUM_BITS'(branch_i);
      sum_q <= sum_q + SUM_BITS'(branch_q);
    end
  end

endmodule
