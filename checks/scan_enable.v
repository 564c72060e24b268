module demod(in_data, in_valid, in_sym_start, err_phase, err_timing, clk_sample, rst_sample_n, out_i,
    out_q, out_weight, out_carrier, out_valid, out_ready, reg_addr, reg_wdata, reg_rdata,
    reg_we, reg_req, reg_ack, clk_reg, rst_reg_n, clk_core, rst_core_n, scan_en,
    scan_mode, scan_in, scan_out);
  input [127:0] in_data;
  input in_valid;
  input in_sym_start;
  output [15:0] err_phase;
  output [15:0] err_timing;
  input clk_sample;
  input rst_sample_n;
  output [15:0] out_i;
  output [15:0] out_q;
  output [15:0] out_weight;
  output [8:0] out_carrier;
  output out_valid;
  input out_ready;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input reg_we;
  input reg_req;
  output reg_ack;
  input clk_reg;
  input rst_reg_n;
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire core_q, sample_q, register_q, core_clock, sample_clock, register_clock;

  SDFHx1_ASAP7_75t_R core_flop (.CLK(clk_core), .D(out_ready), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
  SDFHx1_ASAP7_75t_R sample_flop (.CLK(clk_sample), .D(core_q), .SE(scan_en), .SI(scan_in[10]), .QN(sample_q));
  SDFHx1_ASAP7_75t_R register_flop (.CLK(clk_reg), .D(core_q), .SE(scan_en), .SI(scan_in[11]), .QN(register_q));
  ICGx1_ASAP7_75t_R core_gate (.CLK(clk_core), .ENA(out_ready), .SE(scan_en), .GCLK(core_clock));
  ICGx1_ASAP7_75t_R sample_gate (.CLK(clk_sample), .ENA(in_valid), .SE(scan_en), .GCLK(sample_clock));
  ICGx1_ASAP7_75t_R register_gate (.CLK(clk_reg), .ENA(reg_req), .SE(scan_en), .GCLK(register_clock));
  SDFHx1_ASAP7_75t_R core_gated_flop (.CLK(core_clock), .D(sample_q), .SE(scan_en), .SI(core_q), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R sample_gated_flop (.CLK(sample_clock), .D(in_sym_start), .SE(scan_en), .SI(sample_q), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R register_gated_flop (.CLK(register_clock), .D(reg_we), .SE(scan_en), .SI(register_q), .QN(scan_out[11]));
endmodule
