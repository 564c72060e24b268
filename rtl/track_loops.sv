module track_loops #(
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

  input  logic                        loop_request,
  input  logic                        loop_capture,
  input  logic                        loop_update,
  input  logic [9:0]                  loop_field,
  input  logic [3:0]                  loop_mask,
  input  logic [PHASE_SUM_BITS-1:0]   loop_phase_imag,
  input  logic [PHASE_SUM_BITS-1:0]   loop_phase_real,
  input  logic [TIMING_IMAG_BITS-1:0] loop_timing_imag,
  input  logic [TIMING_REAL_BITS-1:0] loop_timing_real,

  output logic [23:0]                 theta,
  output logic [23:0]                 tau,
  output logic [23:0]                 omega_theta,
  output logic [23:0]                 omega_tau,
  output logic [3:0]                  active_mask,
  output logic                        busy,

  output logic                        report_valid,
  output logic [15:0]                 err_phase,
  output logic [15:0]                 err_timing
);

  // operands of both divisions share the width of the widest sum
  localparam int OPERAND_BITS = TIMING_REAL_BITS;

  // error: a 24-bit quotient times 20861 / 2^14, with room for the sum below
  localparam int ERROR_BITS = 26;

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE_START,
    DIVIDE_WAIT,
    SCALE_LOW,
    SCALE_HIGH,
    SCALE_GAIN,
    CORRECT,
    REPORT,
    ADVANCE
  } state_t;

  state_t                       state;
  logic                         timing_pass;
  logic                         frame_update;
  logic [2:0]                   gain_theta;
  logic [2:0]                   gain_tau;
  logic                         enable_theta;
  logic                         enable_tau;
  logic [3:0]                   mask;
  logic [OPERAND_BITS-1:0]      phase_imag;
  logic [OPERAND_BITS-1:0]      phase_real;
  logic [OPERAND_BITS-1:0]      timing_imag;
  logic [OPERAND_BITS-1:0]      timing_real;

  // division of the current pass
  logic [OPERAND_BITS-1:0] numerator;
  logic [OPERAND_BITS-1:0] denominator;
  logic                    denominator_positive;
  logic                    divide_start;
  logic                    divide_done;
  logic [23:0]             quotient;

  assign numerator = timing_pass ? timing_imag : phase_imag;
  assign denominator = timing_pass ? timing_real : phase_real;
  assign denominator_positive = !denominator[OPERAND_BITS-1] && denominator != '0;
  assign divide_start = state == DIVIDE_START && denominator_positive;

  serial_divider #(
    .OPERAND_BITS  (OPERAND_BITS),
    .SHIFT         (21),
    .QUOTIENT_BITS (24)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timing_pass <= 1'b0;
      frame_update <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          timing_pass <= 1'b0;
          if (loop_request) begin
            frame_update <= loop_update;
            state <= loop_update ? DIVIDE_START : ADVANCE;
          end
        end
        DIVIDE_START: begin
          state <= denominator_positive ? DIVIDE_WAIT : SCALE_LOW;
        end
        DIVIDE_WAIT: begin
          if (divide_done) begin
            state <= SCALE_LOW;
          end
        end
        SCALE_LOW: begin
          state <= SCALE_HIGH;
        end
        SCALE_HIGH: begin
          state <= SCALE_GAIN;
        end
        SCALE_GAIN: begin
          timing_pass <= 1'b1;
          state <= timing_pass ? CORRECT : DIVIDE_START;
        end
        CORRECT: begin
          state <= REPORT;
        end
        REPORT: begin
          state <= ADVANCE;
        end
        ADVANCE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // frame fields on the request, sums some cycles before it
  logic frame_clk;
  logic sums_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (state == IDLE && loop_request),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (loop_capture),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge frame_clk) begin
    gain_theta <= loop_field[2:0];
    gain_tau <= loop_field[6:4];
    enable_theta <= loop_field[8];
    enable_tau <= loop_field[9];
    mask <= loop_mask;
  end

  always_ff @(posedge sums_clk) begin
    phase_imag <= OPERAND_BITS'($signed(loop_phase_imag));
    phase_real <= OPERAND_BITS'($signed(loop_phase_real));
    timing_imag <= OPERAND_BITS'($signed(loop_timing_imag));
    timing_real <= OPERAND_BITS'($signed(loop_timing_real));
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      capture_idle: assert (!(loop_capture && state != IDLE));
    end
  end

  // error = floor(quotient 20861 / 2^14), quotient split into bytes
  logic [23:0]                  ratio;
  logic [22:0]                  product_low;
  logic [22:0]                  product_middle;
  logic signed [23:0]           product_high;
  logic [17:0]                  partial;
  logic signed [ERROR_BITS-1:0] error;
  logic signed [ERROR_BITS-1:0] gain_step;
  logic signed [ERROR_BITS-1:0] step_theta;
  logic signed [ERROR_BITS-1:0] step_tau;
  logic [2:0]                   gain;
  logic                         enabled;
  logic signed [23:0]           upper_sum;

  assign gain = timing_pass ? gain_tau : gain_theta;
  assign enabled = timing_pass ? enable_tau : enable_theta;
  assign upper_sum = product_high + $signed({8'd0, partial[17:2]});
  assign error = ERROR_BITS'({upper_sum, partial[1:0]});

  always_comb begin
    if (enabled) begin
      gain_step = error >>> (2 + gain);
    end else begin
      gain_step = '0;
    end
  end

  logic ratio_clk;
  logic product_clk;
  logic partial_clk;
  logic step_theta_clk;
  logic step_tau_clk;

  clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (state == DIVIDE_START || divide_done),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == SCALE_LOW),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (state == SCALE_HIGH),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_step_theta_gate (
    .clk         (clk),
    .enable      (state == SCALE_GAIN && !timing_pass),
    .test_enable (scan_en),
    .gated_clk   (step_theta_clk)
  );

  clock_gate u_step_tau_gate (
    .clk         (clk),
    .enable      (state == SCALE_GAIN && timing_pass),
    .test_enable (scan_en),
    .gated_clk   (step_tau_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (state == DIVIDE_START) begin
      ratio <= 24'd0;
    end else begin
      ratio <= quotient;
    end
  end

  always_ff @(posedge product_clk) begin
    product_low <= ratio[7:0] * 15'd20861;
    product_middle <= ratio[15:8] * 15'd20861;
    product_high <= $signed(ratio[23:16]) * $signed(16'd20861);
  end

  always_ff @(posedge partial_clk) begin
    partial <= 18'((32'(product_low) + (32'(product_middle) << 8)) >> 14);
  end

  always_ff @(posedge step_theta_clk) begin
    step_theta <= gain_step;
  end

  always_ff @(posedge step_tau_clk) begin
    step_tau <= gain_step;
  end

  // drift terms, then reports, then states
  localparam logic signed [ERROR_BITS:0] DRIFT_LARGEST = (ERROR_BITS+1)'(8388607);
  localparam logic signed [ERROR_BITS:0] DRIFT_SMALLEST = -(ERROR_BITS+1)'(8388608);
  localparam logic signed [23:0] REPORT_LARGEST = 24'(32767);
  localparam logic signed [23:0] REPORT_SMALLEST = -24'(32768);

  function automatic logic [23:0] saturate24(input logic signed [ERROR_BITS:0] value);
    if (value > DRIFT_LARGEST) begin
      saturate24 = DRIFT_LARGEST[23:0];
    end else if (value < DRIFT_SMALLEST) begin
      saturate24 = DRIFT_SMALLEST[23:0];
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > REPORT_LARGEST) begin
      saturate16 = REPORT_LARGEST[15:0];
    end else if (value < REPORT_SMALLEST) begin
      saturate16 = REPORT_SMALLEST[15:0];
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // The loop states load once a frame, and their gates also open on the core reset, so that a
  // reset in mid-traffic clears them like every other register.
  logic drift_clk;
  logic report_clk;
  logic advance_clk;

  clock_gate u_drift_gate (
    .clk         (clk),
    .enable      ((state == CORRECT && frame_update) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drift_clk)
  );

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      ((state == REPORT && frame_update) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (state == ADVANCE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= state == REPORT && frame_update;
    end
  end

  always_ff @(posedge drift_clk) begin
    if (!rst_n) begin
      omega_theta <= 24'd0;
      omega_tau <= 24'd0;
    end else begin
      omega_theta <= saturate24((ERROR_BITS+1)'($signed(omega_theta)) + (ERROR_BITS+1)'(step_theta));
      omega_tau <= saturate24((ERROR_BITS+1)'($signed(omega_tau)) + (ERROR_BITS+1)'(step_tau));
    end
  end

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      err_phase <= 16'd0;
      err_timing <= 16'd0;
    end else begin
      err_phase <= saturate16($signed(omega_theta) >>> 4);
      err_timing <= saturate16($signed(omega_tau));
    end
  end

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      theta <= 24'd0;
      tau <= 24'd0;
      active_mask <= 4'hF;
    end else begin
      theta <= theta + omega_theta;
      tau <= tau + omega_tau;
      active_mask <= mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      busy_at_request: assert (!(loop_request && state != IDLE));
    end
  end

endmodule
