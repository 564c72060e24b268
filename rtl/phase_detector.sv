module phase_detector #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         sample_valid,
  input  logic [1:0]   sample_class,
  input  logic [W-1:0] sample_i,
  input  logic [W-1:0] sample_q,
  input  logic         decide,
  output logic         decided,
  output logic [1:0]   measured_phase
);

  localparam int POWER_BITS = 2 * W;
  localparam int SUM_BITS = POWER_BITS + 8;
  localparam int LOW_BITS = 32;

  // squares from bytes: (a 2^8 + b)^2 = a^2 2^16 + 2 a b 2^8 + b^2
  localparam int HIGH_BITS = W - 8;

  logic                            square_valid;
  logic [1:0]                      square_class;
  logic [2*HIGH_BITS-1:0]          i_high;
  logic [2*HIGH_BITS-1:0]          q_high;
  logic signed [HIGH_BITS+8:0]     i_cross;
  logic signed [HIGH_BITS+8:0]     q_cross;
  logic [15:0]                     i_low;
  logic [15:0]                     q_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_class <= sample_class;
    i_high <= (2*HIGH_BITS)'($signed(sample_i[W-1:8]) * $signed(sample_i[W-1:8]));
    q_high <= (2*HIGH_BITS)'($signed(sample_q[W-1:8]) * $signed(sample_q[W-1:8]));
    i_cross <= $signed(sample_i[W-1:8]) * $signed({1'b0, sample_i[7:0]});
    q_cross <= $signed(sample_q[W-1:8]) * $signed({1'b0, sample_q[7:0]});
    i_low <= sample_i[7:0] * sample_i[7:0];
    q_low <= sample_q[7:0] * sample_q[7:0];
  end

  // sums of the two components
  logic                           part_valid;
  logic [1:0]                     part_class;
  logic [2*HIGH_BITS:0]           high_sum;
  logic signed [HIGH_BITS+9:0]    cross_sum;
  logic [16:0]                    low_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_class <= square_class;
    high_sum <= (2*HIGH_BITS+1)'(i_high) + (2*HIGH_BITS+1)'(q_high);
    cross_sum <= (HIGH_BITS+10)'(i_cross) + (HIGH_BITS+10)'(q_cross);
    low_sum <= 17'(i_low) + 17'(q_low);
  end

  // power of one sample, exact modulo 2^(2W) because it lies in 0 .. 2^(2W-1)
  logic                  power_valid;
  logic [1:0]            power_class;
  logic [POWER_BITS-1:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_class <= part_class;
    power <= (POWER_BITS'(high_sum) << 16) + (POWER_BITS'(cross_sum) << 9) + POWER_BITS'(low_sum);
  end

  // sums per candidate phase
  logic [SUM_BITS-1:0] sums [4];

  for (genvar q = 0; q < 4; q++) begin : g_sum
    split_accumulator #(
      .WIDTH    (SUM_BITS),
      .LOW_BITS (LOW_BITS)
    ) u_sum (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (clear),
      .add     (power_valid && power_class == 2'(q)),
      .operand (SUM_BITS'(power)),
      .sum     (sums[q])
    );
  end

  // largest sum, lowest phase on a tie
  typedef struct packed {
    logic high_greater;
    logic high_equal;
    logic low_greater;
  } order_t;

  function automatic order_t compare(input logic [SUM_BITS-1:0] left, input logic [SUM_BITS-1:0] right);
    compare.high_greater = left[SUM_BITS-1:LOW_BITS] > right[SUM_BITS-1:LOW_BITS];
    compare.high_equal = left[SUM_BITS-1:LOW_BITS] == right[SUM_BITS-1:LOW_BITS];
    compare.low_greater = left[LOW_BITS-1:0] > right[LOW_BITS-1:0];
  endfunction

  function automatic logic greater(input order_t order);
    greater = order.high_greater || (order.high_equal && order.low_greater);
  endfunction

  logic [4:0]          step;
  order_t              order_low_pair;
  order_t              order_high_pair;
  order_t              order_final;
  logic [SUM_BITS-1:0] best_low_pair;
  logic [SUM_BITS-1:0] best_high_pair;
  logic                index_low_pair;
  logic                index_high_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else begin
      step <= {step[3:0], decide};
    end
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    index_low_pair <= greater(order_low_pair);
    index_high_pair <= greater(order_high_pair);
    best_low_pair <= greater(order_low_pair) ? sums[1] : sums[0];
    best_high_pair <= greater(order_high_pair) ? sums[3] : sums[2];
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      order_low_pair <= compare(sums[1], sums[0]);
      order_high_pair <= compare(sums[3], sums[2]);
    end
    if (step[2]) begin
      order_final <= compare(best_high_pair, best_low_pair);
    end
    if (step[3]) begin
      measured_phase <= greater(order_final) ? {1'b1, index_high_pair} : {1'b0, index_low_pair};
    end
  end

  assign decided = step[4];

endmodule
