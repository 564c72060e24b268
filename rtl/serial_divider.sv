module serial_divider #(
  parameter int OPERAND_BITS = 57,
  parameter int SHIFT = 21,
  parameter int QUOTIENT_BITS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [OPERAND_BITS-1:0]  numerator,
  input  logic [OPERAND_BITS-1:0]  denominator,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // clamp(floor(numerator 2^SHIFT / denominator)) for a positive denominator.
  // One quotient bit takes three cycles, because every compare is split into three parts
  // with the borrow registered between them.

  localparam int LOW_BITS = OPERAND_BITS / 3;
  localparam int MIDDLE_BITS = OPERAND_BITS / 3;
  localparam int HIGH_BITS = OPERAND_BITS - LOW_BITS - MIDDLE_BITS;
  localparam int UPPER = LOW_BITS + MIDDLE_BITS;
  localparam int FEED_BITS = QUOTIENT_BITS - SHIFT;
  localparam int STEP_BITS = $clog2(QUOTIENT_BITS + 1);
  localparam logic [QUOTIENT_BITS-1:0] LARGEST = {1'b0, {(QUOTIENT_BITS - 1){1'b1}}};
  localparam logic [QUOTIENT_BITS-1:0] SMALLEST = {1'b1, {(QUOTIENT_BITS - 1){1'b0}}};

  typedef enum logic [3:0] {
    IDLE,
    NEGATE_LOW,
    NEGATE_MIDDLE,
    NEGATE_HIGH,
    PREPARE,
    COMPARE_LOW,
    COMPARE_MIDDLE,
    COMPARE_HIGH,
    ROUND,
    NEGATE_RESULT,
    CLAMP
  } state_t;

  state_t                   state;
  logic [STEP_BITS-1:0]     step;
  logic                     negative;
  logic                     overflow;
  logic [OPERAND_BITS-1:0]  remainder;
  logic [LOW_BITS-1:0]      remainder_low;
  logic [MIDDLE_BITS-1:0]   remainder_middle;
  logic [HIGH_BITS-1:0]     remainder_high;
  logic [OPERAND_BITS-1:0]  divisor;
  logic [QUOTIENT_BITS-1:0] feed;
  logic [QUOTIENT_BITS-1:0] digits;
  logic                     inexact;
  logic [QUOTIENT_BITS-1:0] result;
  logic                     result_large;
  logic [LOW_BITS-1:0]      difference_low;
  logic [MIDDLE_BITS-1:0]   difference_middle;
  logic                     borrow_low;
  logic                     borrow_middle;
  logic                     carry;

  // split compare
  logic [LOW_BITS:0]       low_result;
  logic [MIDDLE_BITS:0]    middle_result;
  logic [HIGH_BITS:0]      high_result;
  logic                    fits;
  logic [OPERAND_BITS-1:0] reduced;
  logic                    last_step;

  assign low_result = {1'b0, remainder[LOW_BITS-1:0]} - {1'b0, divisor[LOW_BITS-1:0]};
  assign middle_result = {1'b0, remainder[UPPER-1:LOW_BITS]} - {1'b0, divisor[UPPER-1:LOW_BITS]}
                       - (MIDDLE_BITS+1)'(borrow_low);
  assign high_result = {1'b0, remainder[OPERAND_BITS-1:UPPER]} - {1'b0, divisor[OPERAND_BITS-1:UPPER]}
                     - (HIGH_BITS+1)'(borrow_middle);
  assign fits = !high_result[HIGH_BITS];
  assign reduced = fits ? {high_result[HIGH_BITS-1:0], difference_middle, difference_low} : remainder;
  assign last_step = step == STEP_BITS'(QUOTIENT_BITS) || (step == '0 && fits);

  // numerator magnitude: ones' complement, then plus one in three parts
  logic [LOW_BITS:0]    increment_low;
  logic [MIDDLE_BITS:0] increment_middle;
  logic [HIGH_BITS-1:0] increment_high;

  assign increment_low = {1'b0, remainder[LOW_BITS-1:0]} + (LOW_BITS+1)'(carry);
  assign increment_middle = {1'b0, remainder[UPPER-1:LOW_BITS]} + (MIDDLE_BITS+1)'(carry);
  assign increment_high = remainder[OPERAND_BITS-1:UPPER] + HIGH_BITS'(carry);

  // rounding of a negative quotient: -(digits + inexact) = ~digits + 1 - inexact
  logic [QUOTIENT_BITS-1:0] rounded;
  logic                     too_large;

  assign rounded = negative ? ~digits + QUOTIENT_BITS'(!inexact) : digits;
  assign too_large = digits[QUOTIENT_BITS-1] || (negative && inexact && digits == LARGEST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= numerator[OPERAND_BITS-1] ? NEGATE_LOW : PREPARE;
          end
        end
        NEGATE_LOW: begin
          state <= NEGATE_MIDDLE;
        end
        NEGATE_MIDDLE: begin
          state <= NEGATE_HIGH;
        end
        NEGATE_HIGH: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= COMPARE_LOW;
        end
        COMPARE_LOW: begin
          state <= COMPARE_MIDDLE;
        end
        COMPARE_MIDDLE: begin
          state <= COMPARE_HIGH;
        end
        COMPARE_HIGH: begin
          state <= last_step ? ROUND : COMPARE_LOW;
        end
        ROUND: begin
          state <= NEGATE_RESULT;
        end
        NEGATE_RESULT: begin
          state <= CLAMP;
        end
        CLAMP: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // counters and flags
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step <= '0;
        carry <= 1'b1;
      end
      NEGATE_LOW: begin
        carry <= increment_low[LOW_BITS];
      end
      NEGATE_MIDDLE: begin
        carry <= increment_middle[MIDDLE_BITS];
      end
      COMPARE_HIGH: begin
        step <= step + STEP_BITS'(1);
        // step 0 only tests for a quotient of 2^QUOTIENT_BITS or more
        if (step == '0) begin
          overflow <= fits;
        end
      end
      ROUND: begin
        inexact <= remainder != '0;
      end
      default: begin
      end
    endcase
  end

  // operands, taken in every idle cycle
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    negative <= numerator[OPERAND_BITS-1];
    divisor <= denominator;
  end

  // quotient digits
  logic digits_clk;

  clock_gate u_digits_gate (
    .clk         (clk),
    .enable      (state == IDLE || (state == COMPARE_HIGH && step != '0)),
    .test_enable (scan_en),
    .gated_clk   (digits_clk)
  );

  always_ff @(posedge digits_clk) begin
    if (state == IDLE) begin
      digits <= '0;
    end else begin
      digits <= {digits[QUOTIENT_BITS-2:0], fits};
    end
  end

  // remainder, one gate per part, because each negation step loads its part alone
  logic                    remainder_load;
  logic [OPERAND_BITS-1:0] remainder_next;
  logic                    remainder_low_clk;
  logic                    remainder_middle_clk;
  logic                    remainder_high_clk;

  assign remainder_load = state == IDLE || state == PREPARE || state == COMPARE_HIGH;

  always_comb begin
    if (state == IDLE) begin
      remainder_next = numerator[OPERAND_BITS-1] ? ~numerator : numerator;
    end else if (state == PREPARE) begin
      remainder_next = remainder >> FEED_BITS;
    end else if (step == STEP_BITS'(QUOTIENT_BITS)) begin
      remainder_next = reduced;
    end else begin
      remainder_next = {reduced[OPERAND_BITS-2:0], feed[QUOTIENT_BITS-1]};
    end
  end

  clock_gate u_remainder_low_gate (
    .clk         (clk),
    .enable      (remainder_load || state == NEGATE_LOW),
    .test_enable (scan_en),
    .gated_clk   (remainder_low_clk)
  );

  clock_gate u_remainder_middle_gate (
    .clk         (clk),
    .enable      (remainder_load || state == NEGATE_MIDDLE),
    .test_enable (scan_en),
    .gated_clk   (remainder_middle_clk)
  );

  clock_gate u_remainder_high_gate (
    .clk         (clk),
    .enable      (remainder_load || state == NEGATE_HIGH),
    .test_enable (scan_en),
    .gated_clk   (remainder_high_clk)
  );

  always_ff @(posedge remainder_low_clk) begin
    if (state == NEGATE_LOW) begin
      remainder_low <= increment_low[LOW_BITS-1:0];
    end else begin
      remainder_low <= remainder_next[LOW_BITS-1:0];
    end
  end

  always_ff @(posedge remainder_middle_clk) begin
    if (state == NEGATE_MIDDLE) begin
      remainder_middle <= increment_middle[MIDDLE_BITS-1:0];
    end else begin
      remainder_middle <= remainder_next[UPPER-1:LOW_BITS];
    end
  end

  always_ff @(posedge remainder_high_clk) begin
    if (state == NEGATE_HIGH) begin
      remainder_high <= increment_high;
    end else begin
      remainder_high <= remainder_next[OPERAND_BITS-1:UPPER];
    end
  end

  assign remainder = {remainder_high, remainder_middle, remainder_low};

  // numerator bits fed in below the remainder
  logic feed_clk;

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (state == PREPARE || (state == COMPARE_HIGH && step != STEP_BITS'(QUOTIENT_BITS))),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (state == PREPARE) begin
      feed <= {remainder[FEED_BITS-1:0], {SHIFT{1'b0}}};
    end else begin
      feed <= feed << 1;
    end
  end

  // compare parts
  logic compare_low_clk;
  logic compare_middle_clk;

  clock_gate u_compare_low_gate (
    .clk         (clk),
    .enable      (state == COMPARE_LOW),
    .test_enable (scan_en),
    .gated_clk   (compare_low_clk)
  );

  clock_gate u_compare_middle_gate (
    .clk         (clk),
    .enable      (state == COMPARE_MIDDLE),
    .test_enable (scan_en),
    .gated_clk   (compare_middle_clk)
  );

  always_ff @(posedge compare_low_clk) begin
    difference_low <= low_result[LOW_BITS-1:0];
    borrow_low <= low_result[LOW_BITS];
  end

  always_ff @(posedge compare_middle_clk) begin
    difference_middle <= middle_result[MIDDLE_BITS-1:0];
    borrow_middle <= middle_result[MIDDLE_BITS];
  end

  // rounded and clamped quotient
  logic result_clk;
  logic quotient_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == NEGATE_RESULT),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (state == CLAMP),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= rounded;
    result_large <= too_large;
  end

  always_ff @(posedge quotient_clk) begin
    if (overflow || result_large) begin
      quotient <= negative ? SMALLEST : LARGEST;
    end else begin
      quotient <= result;
    end
  end

endmodule
