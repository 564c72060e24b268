module input_stage #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // sample domain
  input  logic          clk_sample,
  input  logic          sample_rst_n,
  input  logic          core_rst_sample_n,
  input  logic [127:0]  in_data,
  input  logic          in_valid,
  input  logic          in_sym_start,

  input  logic [8:0]    field_scale,
  input  logic [9:0]    field_loop,
  input  logic [5:0]    field_weight,
  input  logic [3:0]    field_enable,

  input  logic          realign_valid,
  input  logic [1:0]    realign_offset,

  output logic          sample_valid,
  output logic [W-1:0]  sample_i,
  output logic [W-1:0]  sample_q,
  output logic [8:0]    sample_scale,

  output logic          desc_valid,
  output logic [7:0]    desc_symbol,
  output logic [1:0]    desc_phase,
  output logic          desc_bad,
  output logic [8:0]    desc_scale,
  output logic [9:0]    desc_loop,
  output logic [5:0]    desc_weight,
  output logic [3:0]    desc_enable,

  output logic          early_start,
  output logic          short_period,
  output logic          sample_cut,
  output logic [7:0]    live_symbol,
  output logic [1:0]    live_phase
);

  logic         write_clear;
  logic         write_valid;
  logic [129:0] write_word;
  logic         entry_clear;
  logic         entry_available;
  logic [129:0] entry_word;
  logic         entry_pop;
  logic         entry_hold;

  sample_capture u_capture (
    .clk(clk_sample),
    .rst_n(sample_rst_n),
    .scan_en(scan_en),
    .clear(write_clear),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sym_start(in_sym_start),
    .write_valid(write_valid),
    .write_word(write_word)
  );

  async_fifo #(
    .WORD_BITS(130)
  ) u_fifo (
    .write_clk(clk_sample),
    .write_rst_n(sample_rst_n),
    .write_link_rst_n(core_rst_sample_n),
    .scan_en(scan_en),
    .write_clear(write_clear),
    .write_valid(write_valid),
    .write_word(write_word),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_clear(entry_clear),
    .read_available(entry_available),
    .read_word(entry_word),
    .read_pop(entry_pop),
    .read_hold(entry_hold)
  );

  framer #(
    .W(W)
  ) u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .entry_available(entry_available),
    .entry_word(entry_word),
    .entry_clear(entry_clear),
    .entry_pop(entry_pop),
    .entry_hold(entry_hold),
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

endmodule
