module twiddle_stage #(
  parameter int W = demod_pkg::WORD_BITS,
  parameter int SCALE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [W-1:0]          in_i,
  input  logic [W-1:0]          in_q,
  input  logic [SCALE_BITS-1:0] in_scale,
  input  logic [9:0]            in_index,
  output logic                  out_valid,
  output logic [W-1:0]          out_i,
  output logic [W-1:0]          out_q,
  output logic [SCALE_BITS-1:0] out_scale
);

  localparam int LATENCY = 4;

  logic [W-1:0] rotated_i;
  logic [W-1:0] rotated_q;

  rotator #(
    .IN_BITS  (W),
    .OUT_BITS (W)
  ) u_rotator (
    .clk   (clk),
    .in_i  (in_i),
    .in_q  (in_q),
    .index (in_index),
    .out_i (rotated_i),
    .out_q (rotated_q)
  );

  // the table holds 32767 for cos 0, so index 0 bypasses the multiplier
  logic [LATENCY-1:0]    valid_line;
  logic [LATENCY-1:0]    bypass_line;
  logic [W-1:0]          data_i_line [LATENCY];
  logic [W-1:0]          data_q_line [LATENCY];
  logic [SCALE_BITS-1:0] scale_line [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    bypass_line <= {bypass_line[LATENCY-2:0], in_index == 10'd0};
    data_i_line[0] <= in_i;
    data_q_line[0] <= in_q;
    scale_line[0] <= in_scale;
    for (int k = 1; k < LATENCY; k++) begin
      data_i_line[k] <= data_i_line[k-1];
      data_q_line[k] <= data_q_line[k-1];
      scale_line[k] <= scale_line[k-1];
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_scale = scale_line[LATENCY-1];
  assign out_i = bypass_line[LATENCY-1] ? data_i_line[LATENCY-1] : rotated_i;
  assign out_q = bypass_line[LATENCY-1] ? data_q_line[LATENCY-1] : rotated_q;

endmodule
