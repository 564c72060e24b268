module demod (
  // west
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_sym_start,
  output logic [15:0]  err_phase,
  output logic [15:0]  err_timing,
  input  logic         clk_sample,
  input  logic         rst_sample_n,

  // east
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic [15:0]  out_weight,
  output logic [8:0]   out_carrier,
  output logic         out_valid,
  input  logic         out_ready,

  // south
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         reg_we,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // north
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int W = demod_pkg::WORD_BITS;
  localparam int PHASE_SUM_BITS = 2 * W + 9;
  localparam int TIMING_IMAG_BITS = PHASE_SUM_BITS + 8;
  localparam int TIMING_REAL_BITS = PHASE_SUM_BITS + 16;

  // the scan stitch connects the chains
  assign scan_out = 12'd0;

  // resets, one synchronizer per domain and one per crossing into a domain
  logic core_rst_n;
  logic sample_rst_n;
  logic reg_rst_n;
  logic core_rst_sample_n;
  logic core_rst_reg_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_sample_reset (
    .clk(clk_sample),
    .rst_in_n(rst_sample_n),
    .scan_mode(scan_mode),
    .rst_out_n(sample_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_n)
  );

  reset_sync u_core_reset_sample (
    .clk(clk_sample),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sample_n)
  );

  reset_sync u_core_reset_reg (
    .clk(clk_reg),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_reg_n)
  );

  // the register reset as the core sees it, so that the core takes no access once it has begun
  logic reg_rst_core_n;

  reset_sync u_reg_reset_core (
    .clk(clk_core),
    .rst_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_core_n)
  );

  // input stage
  logic         sample_valid;
  logic [W-1:0] sample_i;
  logic [W-1:0] sample_q;
  logic [8:0]   sample_scale;
  logic         desc_valid;
  logic [7:0]   desc_symbol;
  logic [1:0]   desc_phase;
  logic         desc_bad;
  logic [8:0]   desc_scale;
  logic [9:0]   desc_loop;
  logic [5:0]   desc_weight;
  logic [3:0]   desc_enable;
  logic         early_start;
  logic         short_period;
  logic         sample_cut;
  logic [7:0]   live_symbol;
  logic [1:0]   live_phase;
  logic [8:0]   field_scale;
  logic [9:0]   field_loop;
  logic [5:0]   field_weight;
  logic [3:0]   field_enable;
  logic         realign_valid;
  logic [1:0]   realign_offset;

  input_stage #(
    .W(W)
  ) u_input (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clk_sample(clk_sample),
    .sample_rst_n(sample_rst_n),
    .core_rst_sample_n(core_rst_sample_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sym_start(in_sym_start),
    .field_scale(field_scale),
    .field_loop(field_loop),
    .field_weight(field_weight),
    .field_enable(field_enable),
    .realign_valid(realign_valid),
    .realign_offset(realign_offset),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_scale(sample_scale),
    .desc_valid(desc_valid),
    .desc_symbol(desc_symbol),
    .desc_phase(desc_phase),
    .desc_bad(desc_bad),
    .desc_scale(desc_scale),
    .desc_loop(desc_loop),
    .desc_weight(desc_weight),
    .desc_enable(desc_enable),
    .early_start(early_start),
    .short_period(short_period),
    .sample_cut(sample_cut),
    .live_symbol(live_symbol),
    .live_phase(live_phase)
  );

  // fft
  logic         fft_valid;
  logic [W-1:0] fft_i;
  logic [W-1:0] fft_q;
  logic [10:0]  fft_index;

  fft #(
    .W(W)
  ) u_fft (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(sample_valid),
    .in_i(sample_i),
    .in_q(sample_q),
    .in_scale(sample_scale),
    .out_valid(fft_valid),
    .out_i(fft_i),
    .out_q(fft_q),
    .out_index(fft_index)
  );

  // frame descriptors
  logic       frame_active;
  logic       frame_start;
  logic       frame_end;
  logic [7:0] frame_symbol;
  logic [1:0] frame_phase;
  logic       frame_bad;
  logic [8:0] frame_scale;
  logic [9:0] frame_loop;
  logic [5:0] frame_weight;
  logic [3:0] frame_enable;
  logic       frame_bank;

  frame_tracker u_tracker (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_symbol(desc_symbol),
    .desc_phase(desc_phase),
    .desc_bad(desc_bad),
    .desc_scale(desc_scale),
    .desc_loop(desc_loop),
    .desc_weight(desc_weight),
    .desc_enable(desc_enable),
    .realign_valid(realign_valid),
    .realign_offset(realign_offset),
    .fft_valid(fft_valid),
    .fft_index(fft_index),
    .frame_active(frame_active),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_symbol(frame_symbol),
    .frame_phase(frame_phase),
    .frame_bad(frame_bad),
    .frame_scale(frame_scale),
    .frame_loop(frame_loop),
    .frame_weight(frame_weight),
    .frame_enable(frame_enable),
    .frame_bank(frame_bank)
  );

  // pilots and loops
  logic [23:0]                 theta;
  logic [23:0]                 tau;
  logic [23:0]                 omega_theta;
  logic [23:0]                 omega_tau;
  logic                        loop_request;
  logic                        loop_capture;
  logic                        loop_update;
  logic [9:0]                  loop_field;
  logic [3:0]                  loop_mask;
  logic [3:0]                  active_mask;
  logic [PHASE_SUM_BITS-1:0]   loop_phase_imag;
  logic [PHASE_SUM_BITS-1:0]   loop_phase_real;
  logic [TIMING_IMAG_BITS-1:0] loop_timing_imag;
  logic [TIMING_REAL_BITS-1:0] loop_timing_real;
  logic                        frame_ready;
  logic                        ready_output;
  logic                        ready_bank;
  logic [7:0]                  ready_symbol;
  logic [3:0]                  ready_scale_count;
  logic [23:0]                 ready_theta;
  logic [23:0]                 ready_tau;
  logic [5:0]                  ready_weight;
  logic [3:0]                  ready_mask;
  logic [31:0]                 ready_new_symbols;
  logic [31:0]                 ready_old_symbols;
  logic [15:0]                 ready_new_counts;
  logic [15:0]                 ready_old_counts;
  logic                        history_read_en;
  logic [7:0]                  history_read_address;
  logic                        history_read_grant;
  logic [255:0]                history_read_data;
  logic                        warm;
  logic                        realigned;
  logic                        output_frame;

  pilot_unit #(
    .W(W)
  ) u_pilot (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_index(fft_index),
    .frame_active(frame_active),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_symbol(frame_symbol),
    .frame_phase(frame_phase),
    .frame_bad(frame_bad),
    .frame_scale(frame_scale),
    .frame_loop(frame_loop),
    .frame_weight(frame_weight),
    .frame_enable(frame_enable),
    .frame_bank(frame_bank),
    .theta(theta),
    .tau(tau),
    .realign_valid(realign_valid),
    .realign_offset(realign_offset),
    .loop_request(loop_request),
    .loop_capture(loop_capture),
    .loop_update(loop_update),
    .loop_field(loop_field),
    .loop_mask(loop_mask),
    .loop_phase_imag(loop_phase_imag),
    .loop_phase_real(loop_phase_real),
    .loop_timing_imag(loop_timing_imag),
    .loop_timing_real(loop_timing_real),
    .frame_ready(frame_ready),
    .ready_output(ready_output),
    .ready_bank(ready_bank),
    .ready_symbol(ready_symbol),
    .ready_scale_count(ready_scale_count),
    .ready_theta(ready_theta),
    .ready_tau(ready_tau),
    .ready_weight(ready_weight),
    .ready_mask(ready_mask),
    .ready_new_symbols(ready_new_symbols),
    .ready_old_symbols(ready_old_symbols),
    .ready_new_counts(ready_new_counts),
    .ready_old_counts(ready_old_counts),
    .history_read_en(history_read_en),
    .history_read_address(history_read_address),
    .history_read_grant(history_read_grant),
    .history_read_data(history_read_data),
    .warm(warm),
    .realigned(realigned),
    .output_frame(output_frame)
  );

  logic        report_valid;
  logic [15:0] report_phase;
  logic [15:0] report_timing;

  track_loops #(
    .W(W)
  ) u_loops (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .loop_request(loop_request),
    .loop_capture(loop_capture),
    .loop_update(loop_update),
    .loop_field(loop_field),
    .loop_mask(loop_mask),
    .loop_phase_imag(loop_phase_imag),
    .loop_phase_real(loop_phase_real),
    .loop_timing_imag(loop_timing_imag),
    .loop_timing_real(loop_timing_real),
    .theta(theta),
    .tau(tau),
    .omega_theta(omega_theta),
    .omega_tau(omega_tau),
    .active_mask(active_mask),
    .busy(),
    .report_valid(report_valid),
    .err_phase(report_phase),
    .err_timing(report_timing)
  );

  // channel grid
  logic         grid_ready;
  logic         grid_output;
  logic         grid_bank;
  logic [23:0]  grid_theta;
  logic [23:0]  grid_tau;
  logic [5:0]   grid_weight;
  logic [3:0]   grid_mask;
  logic         grid_read_en;
  logic         grid_read_bank;
  logic [7:0]   grid_read_address;
  logic [127:0] grid_read_data;

  time_interp #(
    .W(W)
  ) u_interp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_end(frame_end),
    .frame_ready(frame_ready),
    .ready_output(ready_output),
    .ready_bank(ready_bank),
    .ready_symbol(ready_symbol),
    .ready_scale_count(ready_scale_count),
    .ready_theta(ready_theta),
    .ready_tau(ready_tau),
    .ready_weight(ready_weight),
    .ready_mask(ready_mask),
    .ready_new_symbols(ready_new_symbols),
    .ready_old_symbols(ready_old_symbols),
    .ready_new_counts(ready_new_counts),
    .ready_old_counts(ready_old_counts),
    .history_read_en(history_read_en),
    .history_read_address(history_read_address),
    .history_read_grant(history_read_grant),
    .history_read_data(history_read_data),
    .grid_ready(grid_ready),
    .grid_output(grid_output),
    .grid_bank(grid_bank),
    .grid_theta(grid_theta),
    .grid_tau(grid_tau),
    .grid_weight(grid_weight),
    .grid_mask(grid_mask),
    .grid_read_en(grid_read_en),
    .grid_read_bank(grid_read_bank),
    .grid_read_address(grid_read_address),
    .grid_read_data(grid_read_data)
  );

  // symbol buffer and combiner
  logic         symbol_read_en;
  logic         symbol_read_bank;
  logic [7:0]   symbol_read_address;
  logic [255:0] symbol_read_data;
  logic         stored_bank;
  logic         overrun;

  symbol_buffer #(
    .W(W)
  ) u_symbuf (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_index(fft_index),
    .frame_active(frame_active),
    .frame_bank(frame_bank),
    .read_en(symbol_read_en),
    .read_bank(symbol_read_bank),
    .read_address(symbol_read_address),
    .read_data(symbol_read_data),
    .stored_bank(stored_bank)
  );

  combiner #(
    .W(W)
  ) u_combiner (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .grid_ready(grid_ready),
    .grid_output(grid_output),
    .grid_bank(grid_bank),
    .grid_theta(grid_theta),
    .grid_tau(grid_tau),
    .grid_weight(grid_weight),
    .grid_mask(grid_mask),
    .grid_read_en(grid_read_en),
    .grid_read_bank(grid_read_bank),
    .grid_read_address(grid_read_address),
    .grid_read_data(grid_read_data),
    .frame_start(frame_start),
    .stored_bank(stored_bank),
    .read_en(symbol_read_en),
    .read_bank(symbol_read_bank),
    .read_address(symbol_read_address),
    .read_data(symbol_read_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_weight(out_weight),
    .out_carrier(out_carrier),
    .overrun(overrun)
  );

  // register port and file
  logic        port_run;
  logic        reg_request;
  logic [7:0]  access_address;
  logic        access_write;
  logic [9:0]  access_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;

  reg_port u_regport (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .core_rst_reg_n(core_rst_reg_n),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_we(reg_we),
    .reg_req(reg_req),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .port_run(port_run),
    .request(reg_request),
    .access_address(access_address),
    .access_write(access_write),
    .access_data(access_data),
    .acknowledge(reg_acknowledge),
    .read_data(reg_read_data)
  );

  reg_file u_regfile (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_rst_n(reg_rst_core_n),
    .port_run(port_run),
    .request(reg_request),
    .access_address(access_address),
    .access_write(access_write),
    .access_data(access_data),
    .acknowledge(reg_acknowledge),
    .read_data(reg_read_data),
    .early_start(early_start),
    .short_period(short_period),
    .sample_cut(sample_cut),
    .overrun(overrun),
    .realigned(realigned),
    .warm(warm),
    .output_frame(output_frame),
    .live_symbol(live_symbol),
    .live_phase(live_phase),
    .theta(theta),
    .tau(tau),
    .omega_theta(omega_theta),
    .omega_tau(omega_tau),
    .active_mask(active_mask),
    .field_scale(field_scale),
    .field_loop(field_loop),
    .field_weight(field_weight),
    .field_enable(field_enable)
  );

  // error reports toward the front end
  error_report u_errors (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .report_valid(report_valid),
    .report_phase(report_phase),
    .report_timing(report_timing),
    .clk_sample(clk_sample),
    .sample_rst_n(sample_rst_n),
    .core_rst_sample_n(core_rst_sample_n),
    .err_phase(err_phase),
    .err_timing(err_timing)
  );

endmodule
