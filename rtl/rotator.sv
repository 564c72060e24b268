module rotator #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 16
) (
  input  logic                clk,
  input  logic [IN_BITS-1:0]  in_i,
  input  logic [IN_BITS-1:0]  in_q,
  input  logic [9:0]          index,
  output logic [OUT_BITS-1:0] out_i,
  output logic [OUT_BITS-1:0] out_q
);

  localparam int PRODUCT_BITS = IN_BITS + 17;
  localparam int SUM_BITS = PRODUCT_BITS + 1;

  // coefficient lookup
  logic [7:0] octant_index;
  logic       mirrored;
  logic signed [15:0] base_cos;
  logic signed [15:0] base_sin;
  logic signed [16:0] coeff_c;
  logic signed [16:0] coeff_s;

  assign mirrored = index[7:0] > 8'd128;
  assign octant_index = mirrored ? 8'(9'd256 - {1'b0, index[7:0]}) : index[7:0];

  always_comb begin
    if (mirrored) begin
      base_cos = rotation_pkg::octant_sin(octant_index);
      base_sin = rotation_pkg::octant_cos(octant_index);
    end else begin
      base_cos = rotation_pkg::octant_cos(octant_index);
      base_sin = rotation_pkg::octant_sin(octant_index);
    end
    case (index[9:8])
      2'd0: begin
        coeff_c = 17'(base_cos);
        coeff_s = 17'(base_sin);
      end
      2'd1: begin
        coeff_c = -17'(base_sin);
        coeff_s = 17'(base_cos);
      end
      2'd2: begin
        coeff_c = -17'(base_cos);
        coeff_s = -17'(base_sin);
      end
      default: begin
        coeff_c = 17'(base_sin);
        coeff_s = -17'(base_cos);
      end
    endcase
  end

  logic signed [IN_BITS-1:0] stage1_i;
  logic signed [IN_BITS-1:0] stage1_q;
  logic signed [16:0]        stage1_c;
  logic signed [16:0]        stage1_s;

  always_ff @(posedge clk) begin
    stage1_i <= in_i;
    stage1_q <= in_q;
    stage1_c <= coeff_c;
    stage1_s <= coeff_s;
  end

  // partial products, split at bit 8 of the coefficient
  logic signed [IN_BITS+9:0] ic_high, qs_high, qc_high, is_high;
  logic signed [IN_BITS+8:0] ic_low, qs_low, qc_low, is_low;

  always_ff @(posedge clk) begin
    ic_high <= stage1_i * $signed(stage1_c[16:8]);
    qs_high <= stage1_q * $signed(stage1_s[16:8]);
    qc_high <= stage1_q * $signed(stage1_c[16:8]);
    is_high <= stage1_i * $signed(stage1_s[16:8]);
    ic_low  <= stage1_i * $signed({1'b0, stage1_c[7:0]});
    qs_low  <= stage1_q * $signed({1'b0, stage1_s[7:0]});
    qc_low  <= stage1_q * $signed({1'b0, stage1_c[7:0]});
    is_low  <= stage1_i * $signed({1'b0, stage1_s[7:0]});
  end

  // sums of products
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (SUM_BITS'(ic_high) <<< 8) + SUM_BITS'(ic_low) + (SUM_BITS'(qs_high) <<< 8) + SUM_BITS'(qs_low);
    sum_q <= (SUM_BITS'(qc_high) <<< 8) + SUM_BITS'(qc_low) - (SUM_BITS'(is_high) <<< 8) - SUM_BITS'(is_low);
  end

  // scale and saturate
  localparam logic signed [SUM_BITS-1:0] HIGHEST = SUM_BITS'((1 <<< (OUT_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] LOWEST = -SUM_BITS'(1 <<< (OUT_BITS - 1));

  logic signed [SUM_BITS-1:0] scaled_i;
  logic signed [SUM_BITS-1:0] scaled_q;

  assign scaled_i = sum_i >>> 15;
  assign scaled_q = sum_q >>> 15;

  always_ff @(posedge clk) begin
    if (scaled_i > HIGHEST) begin
      out_i <= HIGHEST[OUT_BITS-1:0];
    end else if (scaled_i < LOWEST) begin
      out_i <= LOWEST[OUT_BITS-1:0];
    end else begin
      out_i <= scaled_i[OUT_BITS-1:0];
    end
    if (scaled_q > HIGHEST) begin
      out_q <= HIGHEST[OUT_BITS-1:0];
    end else if (scaled_q < LOWEST) begin
      out_q <= LOWEST[OUT_BITS-1:0];
    end else begin
      out_q <= scaled_q[OUT_BITS-1:0];
    end
  end

endmodule
