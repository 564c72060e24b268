module reciprocal #(
  parameter int W = demod_pkg::WORD_BITS,
  localparam int WEIGHT_BITS = 2 * W + 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [WEIGHT_BITS-1:0] weight,
  output logic [15:0]            refined,
  output logic [5:0]             exponent
);

  localparam int LEVELS = $clog2(WEIGHT_BITS);

  function automatic logic [63:0][15:0] seed_table();
    for (int index = 0; index < 64; index++) begin
      seed_table[index] = 16'((64'd1 << 31) / (64'd33024 + 64'd512 * 64'(index)));
    end
  endfunction

  localparam logic [63:0][15:0] SEEDS = seed_table();

  // stage strobes, one stage per cycle after start
  logic [5:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:1], start};
    end
  end

  // leading one and mantissa
  logic [WEIGHT_BITS-1:0] normalized;
  logic [5:0]             zeros;

  always_comb begin
    normalized = weight;
    zeros = '0;
    for (int level = LEVELS - 1; level >= 0; level--) begin
      if ((normalized >> (WEIGHT_BITS - (1 << level))) == '0) begin
        normalized = normalized << (1 << level);
        zeros = zeros + 6'(1 << level);
      end
    end
  end

  logic [15:0] mantissa;
  logic [5:0]  leading;
  logic        mantissa_clk;

  clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    mantissa <= normalized[WEIGHT_BITS-1 -: 16];
    leading <= 6'(WEIGHT_BITS - 1) - zeros;
  end

  // table seed
  logic [15:0] seed;
  logic        seed_clk;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= SEEDS[mantissa[14:9]];
  end

  // m16 y0 lies within 2^24 of 2^31, so its low 25 bits give the
  // newton error 2^31 - m16 y0 as a signed number
  logic [16:0]        check_high;
  logic [23:0]        check_low;
  logic signed [24:0] error;
  logic               check_clk;
  logic               error_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_high <= 17'(mantissa * seed[15:8]);
    check_low <= mantissa * seed[7:0];
  end

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= 25'd0 - ({check_high, 8'd0} + {1'b0, check_low});
  end

  // y1 = y0 + y0 error / 2^31
  logic [15:0]        part_low;
  logic [23:0]        part_middle;
  logic signed [24:0] part_high;
  logic [5:0]         leading_delayed;
  logic               part_clk;
  logic               refined_clk;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_low <= 16'(({8'd0, seed} * error[7:0]) >> 8);
    part_middle <= seed * error[15:8];
    part_high <= $signed({1'b0, seed}) * $signed(error[24:16]);
    leading_delayed <= leading;
  end

  clock_gate u_refined_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (refined_clk)
  );

  always_ff @(posedge refined_clk) begin
    refined <= 16'((40'({seed, 23'd0}) + (40'(part_high) <<< 8) + 40'(part_middle) + 40'(part_low)) >> 23);
    exponent <= leading_delayed;
  end

endmodule
