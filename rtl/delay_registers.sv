module delay_registers #(
  parameter int W = demod_pkg::WORD_BITS,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [W-1:0] write_i,
  input  logic [W-1:0] write_q,
  output logic [W-1:0] read_i,
  output logic [W-1:0] read_q
);

  logic shift_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // odd words hold the complement, so the library's inverting flip-flops chain
  // without an inverter between them
  logic [2*W-1:0] words [DEPTH];

  always_ff @(posedge shift_clk) begin
    words[0] <= {write_q, write_i};
    for (int k = 1; k < DEPTH; k++) begin
      words[k] <= ~words[k-1];
    end
  end

  logic [2*W-1:0] last;

  assign last = DEPTH % 2 == 0 ? ~words[DEPTH-1] : words[DEPTH-1];
  assign read_i = last[W-1:0];
  assign read_q = last[2*W-1:W];

endmodule
