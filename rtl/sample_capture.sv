module sample_capture #(
  parameter int SHORT_CYCLES = 576
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_sym_start,

  output logic         write_valid,
  output logic [129:0] write_word
);

  localparam int COUNT_BITS = $clog2(SHORT_CYCLES + 1);

  // pin registers
  logic [127:0] data_pin;
  logic         valid_pin;
  logic         start_pin;

  always_ff @(posedge clk) begin
    data_pin <= in_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_pin <= 1'b0;
      start_pin <= 1'b0;
    end else begin
      valid_pin <= in_valid;
      start_pin <= in_sym_start;
    end
  end

  // period since the previous start
  logic                  start;
  logic                  has_previous;
  logic [COUNT_BITS-1:0] since_start;
  logic                  short_period;

  assign start = valid_pin & start_pin;
  assign short_period = start & has_previous & (since_start < COUNT_BITS'(SHORT_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_previous <= 1'b0;
    end else if (start) begin
      has_previous <= 1'b1;
    end
  end

  // counting is since_start != SHORT_CYCLES, kept one cycle ahead for the clock gate
  logic counting;
  logic period_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      counting <= 1'b1;
    end else if (counting) begin
      counting <= since_start != COUNT_BITS'(SHORT_CYCLES - 1);
    end
  end

  counting_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    counting == (since_start != COUNT_BITS'(SHORT_CYCLES)));

  clock_gate u_period_gate (
    .clk         (clk),
    .enable      (start || counting || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (!rst_n) begin
      since_start <= '0;
    end else if (start) begin
      since_start <= COUNT_BITS'(1);
    end else begin
      since_start <= since_start + COUNT_BITS'(1);
    end
  end

  assign write_valid = valid_pin;
  assign write_word = {short_period, start, data_pin};

endmodule
