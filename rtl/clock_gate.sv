module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A gate that drives a macro's clock pin alone is the strong cell, since the weak one into
  // the 25 fF pin would take most of the memory clock's advance at the fast corner.
  if (DRIVE >= 8) begin : g_strong
    ICGx8DC_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
    );
  end else begin : g_weak
    ICGx1_ASAP7_75t_R u_cell (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
    );
  end

endmodule
