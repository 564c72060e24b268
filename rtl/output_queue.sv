module output_queue #(
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = POINTER_BITS + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [8:0]  push_carrier,
  input  logic [15:0] push_i,
  input  logic [15:0] push_q,
  input  logic [15:0] push_weight,
  output logic        pop,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] out_weight,
  output logic [8:0]  out_carrier
);

  typedef struct packed {
    logic [8:0]  carrier;
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] weight;
  } entry_t;

  entry_t                  entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  assign pop = !out_valid && count != '0;

  // storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{carrier: push_carrier, i: push_i, q: push_q, weight: push_weight};
    end

    assign entries[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      no_overflow: assert (!(push && count == COUNT_BITS'(DEPTH)));
    end
  end

  // port registers, loaded only while out_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
    end else begin
      out_valid <= count != '0;
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_carrier <= entries[read_pointer].carrier;
    out_i <= entries[read_pointer].i;
    out_q <= entries[read_pointer].q;
    out_weight <= entries[read_pointer].weight;
  end

endmodule
