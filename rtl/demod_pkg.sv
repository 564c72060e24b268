package demod_pkg;

  parameter int WORD_BITS = 14;

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      bitrev9[bit_index] = value[8 - bit_index];
    end
  endfunction

  // pilot sign sequence w_k, x^11 + x^2 + 1 from all ones
  function automatic logic pilot_sign(input logic [8:0] carrier);
    logic [10:0] state;
    state = 11'h7ff;
    for (int step = 0; step < 512; step++) begin
      if (step == carrier) begin
        return state[0];
      end
      state = {state[0] ^ state[2], state[10:1]};
    end
    return 1'b0;
  endfunction

  // round(256 a / d) for 1 <= a, d <= 15, else 0
  function automatic logic [11:0] slope_fraction(input logic [7:0] age, input logic [7:0] spacing);
    if (age < 1 || age > 15 || spacing < 1 || spacing > 15) begin
      return 12'd0;
    end
    return 12'((512 * age + spacing) / (2 * spacing));
  endfunction

endpackage
