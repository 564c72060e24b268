module phase_detector #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         half,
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
  // Carriers of classes 0 and 2 leave the FFT in the first half of a frame and those of classes 1
  // and 3 in the second, because the output is in bit-reversed order. The even sums are compared
  // at the half and cleared at the next frame's first output, the odd ones cleared at the half,
  // so the next frame can start at once after the last output of this one.
  logic [SUM_BITS-1:0] sums [4];

  for (genvar q = 0; q < 4; q++) begin : g_sum
    split_accumulator #(
      .WIDTH    (SUM_BITS),
      .LOW_BITS (LOW_BITS)
    ) u_sum (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (q % 2 == 0 ? clear : half),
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
    logic low_equal;
  } order_t;

  function automatic order_t compare(input logic [SUM_BITS-1:0] left, input logic [SUM_BITS-1:0] right);
    compare.high_greater = left[SUM_BITS-1:LOW_BITS] > right[SUM_BITS-1:LOW_BITS];
    compare.high_equal = left[SUM_BITS-1:LOW_BITS] == right[SUM_BITS-1:LOW_BITS];
    compare.low_greater = left[LOW_BITS-1:0] > right[LOW_BITS-1:0];
    compare.low_equal = left[LOW_BITS-1:0] == right[LOW_BITS-1:0];
  endfunction

  function automatic logic greater(input order_t order);
    greater = order.high_greater || (order.high_equal && order.low_greater);
  endfunction

  function automatic logic equal(input order_t order);
    equal = order.high_equal && order.low_equal;
  endfunction

  // even pair after the last even sample of the frame has settled, odd pair on the decision
  localparam int HALF_DELAY = 6;

  logic [HALF_DELAY:0] even_step;
  logic [4:0]          step;
  order_t              order_even;
  order_t              order_odd;
  order_t              order_final;
  logic [SUM_BITS-1:0] best_even;
  logic [SUM_BITS-1:0] best_odd;
  logic                index_even;
  logic                index_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_step <= '0;
      step <= 5'd0;
    end else begin
      even_step <= {even_step[HALF_DELAY-1:0], half};
      step <= {step[3:0], decide};
    end
  end

  logic even_clk;
  logic odd_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_step[HALF_DELAY]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    index_even <= greater(order_even);
    best_even <= greater(order_even) ? sums[2] : sums[0];
  end

  always_ff @(posedge odd_clk) begin
    index_odd <= greater(order_odd);
    best_odd <= greater(order_odd) ? sums[3] : sums[1];
  end

  // on a tie the even phase wins unless it is 2 and the odd one is 1
  logic odd_wins;

  assign odd_wins = greater(order_final) || (equal(order_final) && index_even && !index_odd);

  always_ff @(posedge clk) begin
    if (even_step[HALF_DELAY-1]) begin
      order_even <= compare(sums[2], sums[0]);
    end
    if (step[0]) begin
      order_odd <= compare(sums[3], sums[1]);
    end
    if (step[2]) begin
      order_final <= compare(best_odd, best_even);
    end
    if (step[3]) begin
      measured_phase <= odd_wins ? {index_odd, 1'b1} : {index_even, 1'b0};
    end
  end

  assign decided = step[4];

endmodule
