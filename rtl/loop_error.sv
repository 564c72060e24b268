module loop_error #(
  parameter int W = demod_pkg::WORD_BITS,
  // sum widths from a branch term of 2W+1 bits, four branches, 43 pilots, |kk| < 2^8 and kk^2 < 2^16
  localparam int PRODUCT_BITS = 2 * W + 1,
  localparam int CARRIER_BITS = PRODUCT_BITS + 2,
  localparam int PHASE_SUM_BITS = CARRIER_BITS + 6,
  localparam int TIMING_IMAG_BITS = PHASE_SUM_BITS + 8,
  localparam int TIMING_REAL_BITS = PHASE_SUM_BITS + 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        observation_valid,
  input  logic [1:0]                  observation_branch,
  input  logic [8:0]                  observation_offset,
  input  logic [W-1:0]                new_i,
  input  logic [W-1:0]                new_q,
  input  logic [W-1:0]                old_i,
  input  logic [W-1:0]                old_q,
  output logic                        adding,
  output logic [PHASE_SUM_BITS-1:0]   phase_imag,
  output logic [PHASE_SUM_BITS-1:0]   phase_real,
  output logic [TIMING_IMAG_BITS-1:0] timing_imag,
  output logic [TIMING_REAL_BITS-1:0] timing_real
);

  localparam int SPLIT = CARRIER_BITS / 2;

  // partial products, old value split at bit 8
  logic                      product_valid;
  logic [1:0]                product_branch;
  logic signed [8:0]         product_offset;
  logic signed [2*W-9:0]     qi_high;
  logic signed [2*W-9:0]     iq_high;
  logic signed [2*W-9:0]     ii_high;
  logic signed [2*W-9:0]     qq_high;
  logic signed [W+8:0]       qi_low;
  logic signed [W+8:0]       iq_low;
  logic signed [W+8:0]       ii_low;
  logic signed [W+8:0]       qq_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= observation_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_branch <= observation_branch;
    product_offset <= observation_offset;
    qi_high <= $signed(new_q) * $signed(old_i[W-1:8]);
    iq_high <= $signed(new_i) * $signed(old_q[W-1:8]);
    ii_high <= $signed(new_i) * $signed(old_i[W-1:8]);
    qq_high <= $signed(new_q) * $signed(old_q[W-1:8]);
    qi_low <= $signed(new_q) * $signed({1'b0, old_i[7:0]});
    iq_low <= $signed(new_i) * $signed({1'b0, old_q[7:0]});
    ii_low <= $signed(new_i) * $signed({1'b0, old_i[7:0]});
    qq_low <= $signed(new_q) * $signed({1'b0, old_q[7:0]});
  end

  // im and re of one branch
  logic                           branch_valid;
  logic [1:0]                     branch_number;
  logic signed [8:0]              branch_offset;
  logic [15:0]                    branch_square;
  logic signed [PRODUCT_BITS-1:0] branch_imag;
  logic signed [PRODUCT_BITS-1:0] branch_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    branch_number <= product_branch;
    branch_offset <= product_offset;
    branch_square <= 16'(product_offset * product_offset);
    branch_imag <= (PRODUCT_BITS'(qi_high) <<< 8) + PRODUCT_BITS'(qi_low)
                 - (PRODUCT_BITS'(iq_high) <<< 8) - PRODUCT_BITS'(iq_low);
    branch_real <= (PRODUCT_BITS'(ii_high) <<< 8) + PRODUCT_BITS'(ii_low)
                 + (PRODUCT_BITS'(qq_high) <<< 8) + PRODUCT_BITS'(qq_low);
  end

  // sum over the four branches of a carrier
  logic                           carrier_done;
  logic signed [8:0]              carrier_offset;
  logic [15:0]                    carrier_square;
  logic signed [CARRIER_BITS-1:0] carrier_imag;
  logic signed [CARRIER_BITS-1:0] carrier_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_done <= 1'b0;
    end else begin
      carrier_done <= branch_valid && branch_number == 2'd3;
    end
  end

  logic carrier_clk;

  clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (branch_valid),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    carrier_offset <= branch_offset;
    carrier_square <= branch_square;
    if (branch_number == 2'd0) begin
      carrier_imag <= CARRIER_BITS'(branch_imag);
      carrier_real <= CARRIER_BITS'(branch_real);
    end else begin
      carrier_imag <= carrier_imag + CARRIER_BITS'(branch_imag);
      carrier_real <= carrier_real + CARRIER_BITS'(branch_real);
    end
  end

  // offset weights in pieces, one piece per cycle through two shared multipliers:
  // kk times the imag sum in two pieces, kk^2 times the real sum in four
  localparam int PIECE_BITS = CARRIER_BITS - SPLIT;

  logic [3:0]                   piece_step;
  logic [3:0]                   product_step;
  logic signed [PIECE_BITS-1:0] imag_piece;
  logic signed [PIECE_BITS-1:0] real_piece;
  logic [7:0]                   square_piece;
  logic signed [8:0]            piece_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_step <= 4'd0;
      product_step <= 4'd0;
    end else begin
      piece_step <= {piece_step[2:0], carrier_done};
      product_step <= piece_step;
    end
  end

  always_ff @(posedge clk) begin
    piece_offset <= carrier_offset;
  end

  // one gate per piece register, each enable in the priority of the steps
  logic imag_piece_clk;
  logic real_piece_clk;
  logic square_piece_clk;

  clock_gate u_imag_piece_gate (
    .clk         (clk),
    .enable      (carrier_done || piece_step[0]),
    .test_enable (scan_en),
    .gated_clk   (imag_piece_clk)
  );

  clock_gate u_real_piece_gate (
    .clk         (clk),
    .enable      (carrier_done || (piece_step[1] && !piece_step[0])),
    .test_enable (scan_en),
    .gated_clk   (real_piece_clk)
  );

  clock_gate u_square_piece_gate (
    .clk         (clk),
    .enable      (carrier_done || (|piece_step[2:0])),
    .test_enable (scan_en),
    .gated_clk   (square_piece_clk)
  );

  always_ff @(posedge imag_piece_clk) begin
    if (carrier_done) begin
      imag_piece <= $signed({1'b0, carrier_imag[SPLIT-1:0]});
    end else begin
      imag_piece <= carrier_imag[CARRIER_BITS-1:SPLIT];
    end
  end

  always_ff @(posedge real_piece_clk) begin
    if (carrier_done) begin
      real_piece <= $signed({1'b0, carrier_real[SPLIT-1:0]});
    end else begin
      real_piece <= carrier_real[CARRIER_BITS-1:SPLIT];
    end
  end

  always_ff @(posedge square_piece_clk) begin
    if (carrier_done) begin
      square_piece <= carrier_square[7:0];
    end else if (piece_step[0]) begin
      square_piece <= carrier_square[15:8];
    end else if (piece_step[1]) begin
      square_piece <= carrier_square[7:0];
    end else begin
      square_piece <= carrier_square[15:8];
    end
  end

  logic signed [PIECE_BITS+8:0] imag_product;
  logic signed [PIECE_BITS+8:0] real_product;

  always_ff @(posedge clk) begin
    imag_product <= piece_offset * imag_piece;
    real_product <= $signed({1'b0, square_piece}) * real_piece;
  end

  logic                        phase_add;
  logic                        timing_imag_add;
  logic                        timing_real_add;
  logic [PHASE_SUM_BITS-1:0]   phase_imag_operand;
  logic [PHASE_SUM_BITS-1:0]   phase_real_operand;
  logic [TIMING_IMAG_BITS-1:0] timing_imag_operand;
  logic [TIMING_REAL_BITS-1:0] timing_real_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_add <= 1'b0;
      timing_imag_add <= 1'b0;
      timing_real_add <= 1'b0;
    end else begin
      phase_add <= product_step[0];
      timing_imag_add <= product_step[0] || product_step[1];
      timing_real_add <= |product_step;
    end
  end

  always_ff @(posedge clk) begin
    phase_imag_operand <= PHASE_SUM_BITS'(carrier_imag);
    phase_real_operand <= PHASE_SUM_BITS'(carrier_real);
    if (product_step[1]) begin
      timing_imag_operand <= TIMING_IMAG_BITS'(imag_product) << SPLIT;
    end else begin
      timing_imag_operand <= TIMING_IMAG_BITS'(imag_product);
    end
    case (1'b1)
      product_step[1]: timing_real_operand <= TIMING_REAL_BITS'(real_product) << 8;
      product_step[2]: timing_real_operand <= TIMING_REAL_BITS'(real_product) << SPLIT;
      product_step[3]: timing_real_operand <= TIMING_REAL_BITS'(real_product) << (SPLIT + 8);
      default: timing_real_operand <= TIMING_REAL_BITS'(real_product);
    endcase
  end

  split_accumulator #(
    .WIDTH (PHASE_SUM_BITS)
  ) u_phase_imag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (phase_add),
    .operand (phase_imag_operand),
    .sum     (phase_imag)
  );

  split_accumulator #(
    .WIDTH (PHASE_SUM_BITS)
  ) u_phase_real (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (phase_add),
    .operand (phase_real_operand),
    .sum     (phase_real)
  );

  split_accumulator #(
    .WIDTH (TIMING_IMAG_BITS)
  ) u_timing_imag (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (timing_imag_add),
    .operand (timing_imag_operand),
    .sum     (timing_imag)
  );

  split_accumulator #(
    .WIDTH (TIMING_REAL_BITS)
  ) u_timing_real (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (timing_real_add),
    .operand (timing_real_operand),
    .sum     (timing_real)
  );

  // sums are final two cycles after the last add
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else begin
      settle <= {settle[0], timing_real_add};
    end
  end

  assign adding = phase_add || timing_imag_add || timing_real_add || (|settle);

endmodule
