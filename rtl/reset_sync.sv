module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the pin drives the reset directly in scan mode
  // Written as an OR because rst_in_n clears both stages, so this equals the mux without the
  // consensus term through which synthesis let the pin reach every flop in mission mode.
  assign rst_out_n = stages[1] | (scan_mode & rst_in_n);

endmodule
