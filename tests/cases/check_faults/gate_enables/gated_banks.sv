module gated_banks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load_a,
  input  logic       load_b,
  input  logic [7:0] data,
  output logic [7:0] bank_a,
  output logic [7:0] bank_b
);

  logic clk_a;
  logic clk_b;

  // bank a
  ICGx1_ASAP7_75t_R u_gate_a (
    .GCLK(clk_a),
    .ENA(load_a | !rst_n),
    .SE(scan_en),
    .CLK(clk)
  );

  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      bank_a <= '0;
    end else begin
      bank_a <= data;
    end
  end

  // bank b, whose enable lacks the reset, so a reset while load_b is low leaves it uncleared
  ICGx1_ASAP7_75t_R u_gate_b (
    .GCLK(clk_b),
    .ENA(load_b),
    .SE(scan_en),
    .CLK(clk)
  );

  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      bank_b <= '0;
    end else begin
      bank_b <= data;
    end
  end

endmodule
