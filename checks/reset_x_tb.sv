`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_NS = 0.943;
  localparam realtime SAMPLE_NS = 4.069;
  localparam realtime REG_NS = 10.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 50;
  localparam int CHECK_CYCLES = 250;

  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_reg = 0;
  logic rst_core_n;
  logic rst_sample_n;
  logic rst_reg_n;

  wire [15:0] err_phase;
  wire [15:0] err_timing;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [15:0] out_weight;
  wire [8:0]  out_carrier;
  wire        out_valid;
  wire [31:0] reg_rdata;
  wire        reg_ack;
  wire [11:0] scan_out;

  demod dut (
    .in_data(128'd0), .in_valid(1'b0), .in_sym_start(1'b0),
    .err_phase(err_phase), .err_timing(err_timing),
    .clk_sample(clk_sample), .rst_sample_n(rst_sample_n),
    .out_i(out_i), .out_q(out_q), .out_weight(out_weight), .out_carrier(out_carrier),
    .out_valid(out_valid), .out_ready(1'b1),
    .reg_addr(8'd0), .reg_wdata(32'd0), .reg_rdata(reg_rdata), .reg_we(1'b0), .reg_req(1'b0),
    .reg_ack(reg_ack), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(12'd0), .scan_out(scan_out)
  );

  // The resets fall from X before the first clock edge, so that they assert through the
  // synchronizers' asynchronous clear.
  initial begin
    #1;
    rst_core_n = 0;
    rst_sample_n = 0;
    rst_reg_n = 0;
    #1;
    fork
      forever #(CORE_NS / 2) clk_core = ~clk_core;
      forever #(SAMPLE_NS / 2) clk_sample = ~clk_sample;
      forever #(REG_NS / 2) clk_reg = ~clk_reg;
    join
  end

  // unknown outputs
  // The data ports count only while their valid or acknowledge is high.
  int samples = 0;
  int unknown = 0;
  bit checking = 0;
  bit reported[string];

  task automatic report(string name, bit bad, string value);
    if (bad) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("UNKNOWN %s at %0t ps: %s", name, $time, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      report("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      report("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
      report("err_phase", $isunknown(err_phase), $sformatf("%b", err_phase));
      report("err_timing", $isunknown(err_timing), $sformatf("%b", err_timing));
      report("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (out_valid !== 1'b0) begin
        report("out_i", $isunknown(out_i), $sformatf("%b", out_i));
        report("out_q", $isunknown(out_q), $sformatf("%b", out_q));
        report("out_weight", $isunknown(out_weight), $sformatf("%b", out_weight));
        report("out_carrier", $isunknown(out_carrier), $sformatf("%b", out_carrier));
      end
      if (reg_ack !== 1'b0) begin
        report("reg_rdata", $isunknown(reg_rdata), $sformatf("%b", reg_rdata));
      end
    end
  end

  initial begin
    #2;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    rst_core_n = 1;
    rst_sample_n = 1;
    rst_reg_n = 1;
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk_reg);
    checking = 0;
    $display("RESET CHECKED %0d samples, %0d unknown", samples, unknown);
    $finish;
  end

endmodule
