module w8_rotation #(
  parameter int W = demod_pkg::WORD_BITS,
  parameter int SCALE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [W-1:0]          in_i,
  input  logic [W-1:0]          in_q,
  input  logic [SCALE_BITS-1:0] in_scale,
  input  logic [1:0]            in_select,
  output logic                  out_valid,
  output logic [W-1:0]          out_i,
  output logic [W-1:0]          out_q,
  output logic [SCALE_BITS-1:0] out_scale
);

  // two guard bits hold -(a + b) at full scale
  localparam int WIDE = W + 2;
  localparam int PRODUCT = WIDE + 15;

  // sums and swaps
  logic signed [WIDE-1:0] a;
  logic signed [WIDE-1:0] b;
  logic signed [WIDE-1:0] first_i_next;
  logic signed [WIDE-1:0] first_q_next;

  assign a = WIDE'($signed(in_i));
  assign b = WIDE'($signed(in_q));

  always_comb begin
    case (in_select)
      2'd0: begin
        first_i_next = a;
        first_q_next = b;
      end
      2'd1: begin
        first_i_next = a + b;
        first_q_next = b - a;
      end
      2'd2: begin
        first_i_next = b;
        first_q_next = -a;
      end
      default: begin
        first_i_next = b - a;
        first_q_next = -(a + b);
      end
    endcase
  end

  logic                   first_valid;
  logic signed [WIDE-1:0] first_i;
  logic signed [WIDE-1:0] first_q;
  logic                   first_multiply;
  logic [SCALE_BITS-1:0]  first_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_i <= first_i_next;
    first_q <= first_q_next;
    first_multiply <= in_select[0];
    first_scale <= in_scale;
  end

  // 23170 / 2^15 in canonical signed digits
  function automatic logic signed [WIDE-1:0] scale_down(input logic signed [WIDE-1:0] value);
    logic signed [PRODUCT-1:0] wide;
    logic signed [PRODUCT-1:0] product;
    wide = PRODUCT'(value);
    product = (wide <<< 14) + (wide <<< 13) - (wide <<< 11) + (wide <<< 9) + (wide <<< 7) + (wide <<< 1);
    return WIDE'(product >>> 15);
  endfunction

  logic                   second_valid;
  logic signed [WIDE-1:0] second_i;
  logic signed [WIDE-1:0] second_q;
  logic [SCALE_BITS-1:0]  second_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_i <= first_multiply ? scale_down(first_i) : first_i;
    second_q <= first_multiply ? scale_down(first_q) : first_q;
    second_scale <= first_scale;
  end

  // saturate
  localparam logic signed [WIDE-1:0] HIGHEST = WIDE'((1 << (W - 1)) - 1);
  localparam logic signed [WIDE-1:0] LOWEST = -WIDE'(1 << (W - 1));

  function automatic logic [W-1:0] saturate(input logic signed [WIDE-1:0] value);
    if (value > HIGHEST) begin
      return HIGHEST[W-1:0];
    end
    if (value < LOWEST) begin
      return LOWEST[W-1:0];
    end
    return value[W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= saturate(second_i);
    out_q <= saturate(second_q);
    out_scale <= second_scale;
  end

endmodule
