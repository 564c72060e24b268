module fft_stage #(
  parameter int W = demod_pkg::WORD_BITS,
  parameter int STAGE = 1,
  parameter int CONTROL_BITS = 1,
  // the count reaches the top position bit of the stage's radix-8 group
  localparam int COUNT_BITS = STAGE == 9 ? 3 : 11 - 3 * ((STAGE - 1) / 3),
  localparam int SCALE_BITS = 10 - STAGE,
  localparam int OUT_SCALE_BITS = STAGE == 9 ? 1 : 9 - STAGE
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [W-1:0]              in_i,
  input  logic [W-1:0]              in_q,
  input  logic [SCALE_BITS-1:0]     in_scale,
  output logic [COUNT_BITS-1:0]     count,
  output logic                      delay_write,
  output logic [W-1:0]              delay_write_i,
  output logic [W-1:0]              delay_write_q,
  input  logic [W-1:0]              delay_read_i,
  input  logic [W-1:0]              delay_read_q,
  output logic                      out_valid,
  output logic [W-1:0]              out_i,
  output logic [W-1:0]              out_q,
  output logic [OUT_SCALE_BITS-1:0] out_scale,
  output logic [CONTROL_BITS-1:0]   out_control
);

  // bit of the output count that is clear in the second half of each span
  localparam int HALF_BIT = 11 - STAGE;

  function automatic logic [W-1:0] fold(input logic [W:0] value, input logic halve);
    if (halve) begin
      return value[W:1];
    end
    if (value[W] != value[W-1]) begin
      return {value[W], {(W - 1){~value[W]}}};
    end
    return value[W-1:0];
  endfunction

  function automatic logic [W-1:0] negate(input logic [W-1:0] value);
    if (value == {1'b1, {(W - 1){1'b0}}}) begin
      return {1'b0, {(W - 1){1'b1}}};
    end
    return -value;
  endfunction

  // output position count, four branches per position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(1 << HALF_BIT);
    end else if (in_valid) begin
      count <= count + 1'b1;
    end
  end

  // rotation that follows the stage
  logic                    minus_j;
  logic [CONTROL_BITS-1:0] control;

  if (STAGE % 3 == 1) begin : g_minus_j
    assign minus_j = count[HALF_BIT] & count[HALF_BIT-1];
    assign control = '0;
  end else if (STAGE % 3 == 2) begin : g_eighth
    assign minus_j = 1'b0;
    assign control = count[HALF_BIT-1] ? {count[HALF_BIT], count[HALF_BIT+1]} : 2'd0;
  end else if (STAGE < 9) begin : g_twiddle
    logic [HALF_BIT-3:0]     step;
    logic [2:0]              octant;
    logic [CONTROL_BITS-1:0] product;
    assign step = count[HALF_BIT-1:2];
    assign octant = {count[HALF_BIT], count[HALF_BIT+1], count[HALF_BIT+2]};
    assign product = step * octant;
    assign minus_j = 1'b0;
    assign control = product << (9 - HALF_BIT);
  end else begin : g_last
    assign minus_j = 1'b0;
    assign control = '0;
  end

  // input register
  logic                    sample_valid;
  logic [W-1:0]            sample_i;
  logic [W-1:0]            sample_q;
  logic [SCALE_BITS-1:0]   sample_scale;
  logic                    sample_second;
  logic                    sample_minus_j;
  logic [CONTROL_BITS-1:0] sample_control;

  // a memory line answers a cycle after the request, so the sample waits for its partner
  if (STAGE <= 3) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sample_valid <= 1'b0;
      end else begin
        sample_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      sample_i <= in_i;
      sample_q <= in_q;
      sample_scale <= in_scale;
      sample_second <= ~count[HALF_BIT];
      sample_minus_j <= minus_j;
      sample_control <= control;
    end
  end else begin : g_direct
    assign sample_valid = in_valid;
    assign sample_i = in_i;
    assign sample_q = in_q;
    assign sample_scale = in_scale;
    assign sample_second = ~count[HALF_BIT];
    assign sample_minus_j = minus_j;
    assign sample_control = control;
  end

  // butterfly
  logic          halve;
  logic [W:0]    sum_i;
  logic [W:0]    sum_q;
  logic [W:0]    difference_i;
  logic [W:0]    difference_q;

  assign halve = sample_scale[0];
  assign sum_i = {delay_read_i[W-1], delay_read_i} + {sample_i[W-1], sample_i};
  assign sum_q = {delay_read_q[W-1], delay_read_q} + {sample_q[W-1], sample_q};
  assign difference_i = {delay_read_i[W-1], delay_read_i} - {sample_i[W-1], sample_i};
  assign difference_q = {delay_read_q[W-1], delay_read_q} - {sample_q[W-1], sample_q};

  assign delay_write = sample_valid;
  assign delay_write_i = sample_second ? fold(difference_i, halve) : sample_i;
  assign delay_write_q = sample_second ? fold(difference_q, halve) : sample_q;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_control <= sample_control;
    if (sample_second) begin
      out_i <= fold(sum_i, halve);
      out_q <= fold(sum_q, halve);
    end else if (sample_minus_j) begin
      out_i <= delay_read_q;
      out_q <= negate(delay_read_i);
    end else begin
      out_i <= delay_read_i;
      out_q <= delay_read_q;
    end
  end

  // scaling of the later stages
  if (STAGE < 9) begin : g_scale
    logic [OUT_SCALE_BITS-1:0] stored_scale;

    // first-half outputs were stored by the span before, which may be the previous frame
    always_ff @(posedge clk) begin
      if (sample_valid && sample_second) begin
        stored_scale <= sample_scale[SCALE_BITS-1:1];
      end
      out_scale <= sample_second ? sample_scale[SCALE_BITS-1:1] : stored_scale;
    end
  end else begin : g_no_scale
    assign out_scale = 1'b0;
  end

endmodule
