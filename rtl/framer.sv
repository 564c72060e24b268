module framer #(
  parameter int W = demod_pkg::WORD_BITS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // fifo read side
  input  logic          entry_available,
  input  logic [129:0]  entry_word,
  input  logic          entry_clear,
  output logic          entry_pop,
  output logic          entry_hold,

  // frame fields of the register file
  input  logic [8:0]    field_scale,
  input  logic [9:0]    field_loop,
  input  logic [5:0]    field_weight,
  input  logic [3:0]    field_enable,

  input  logic          realign_valid,
  input  logic [1:0]    realign_offset,

  // toward the fft
  output logic          sample_valid,
  output logic [W-1:0]  sample_i,
  output logic [W-1:0]  sample_q,
  output logic [8:0]    sample_scale,

  // descriptor at frame close
  output logic          desc_valid,
  output logic [7:0]    desc_symbol,
  output logic [1:0]    desc_phase,
  output logic          desc_bad,
  output logic [8:0]    desc_scale,
  output logic [9:0]    desc_loop,
  output logic [5:0]    desc_weight,
  output logic [3:0]    desc_enable,

  // status
  output logic          early_start,
  output logic          short_period,
  output logic          sample_cut,
  output logic [7:0]    live_symbol,
  output logic [1:0]    live_phase
);

  localparam int FRAME_SAMPLES = 512;

  // issue slot: one sample, four branch cycles
  logic       busy;
  logic [1:0] branch;
  logic       from_entry;
  logic       member;
  logic       last;

  // open frame
  logic       open;
  logic       filling;
  logic [8:0] count;
  logic [7:0] frame_symbol;
  logic [1:0] frame_phase;
  logic       frame_bad;
  logic       frame_short;
  logic [8:0] frame_scale;
  logic [9:0] frame_loop;
  logic [5:0] frame_weight;
  logic [3:0] frame_enable;

  // framing decision at branch 0
  logic begin_entry;
  logic begin_zero;
  logic entry_start;
  logic accept;
  logic early;
  logic join_frame;
  logic closing;
  logic cut;
  logic [1:0] phase_step;

  assign begin_entry = !busy & entry_available;
  assign begin_zero = !busy & !entry_available & filling;
  assign entry_start = begin_entry & entry_word[128];
  assign accept = entry_start & !open;
  assign early = entry_start & open;
  assign join_frame = begin_zero | (begin_entry & (open | entry_word[128]));
  assign closing = join_frame & !accept & (count == 9'(FRAME_SAMPLES - 1));
  assign cut = entry_clear & open & !filling & !closing;
  assign phase_step = realign_valid ? realign_offset : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      branch <= 2'd0;
    end else if (begin_entry || begin_zero) begin
      busy <= 1'b1;
      branch <= 2'd1;
    end else if (busy) begin
      busy <= branch != 2'd3;
      branch <= branch + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_entry || begin_zero) begin
      from_entry <= begin_entry;
      member <= join_frame;
      last <= closing;
    end
  end

  assign entry_pop = busy & from_entry & (branch == 2'd3);
  assign entry_hold = busy & from_entry & (branch != 2'd3);

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      filling <= 1'b0;
    end else begin
      if (accept) begin
        open <= 1'b1;
      end else if (closing) begin
        open <= 1'b0;
      end
      if (closing) begin
        filling <= 1'b0;
      end else if (cut) begin
        filling <= 1'b1;
      end
    end
  end

  // accept and closing only come with join_frame
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (join_frame || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 9'd0;
    end else if (accept) begin
      count <= 9'd1;
    end else if (closing) begin
      count <= 9'd0;
    end else begin
      count <= count + 9'd1;
    end
  end

  // live symbol number and pilot phase
  logic live_clk;

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (entry_start || realign_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!rst_n) begin
      live_symbol <= 8'd0;
      live_phase <= 2'd0;
    end else begin
      live_symbol <= live_symbol + 8'(entry_start);
      live_phase <= live_phase + 2'(entry_start) + phase_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
      frame_bad <= 1'b0;
    end else begin
      if (accept) begin
        frame_phase <= live_phase + phase_step;
      end else begin
        frame_phase <= frame_phase + phase_step;
      end
      if (accept) begin
        frame_bad <= 1'b0;
      end else if (early || cut) begin
        frame_bad <= 1'b1;
      end
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_symbol <= live_symbol;
    frame_short <= entry_word[129];
    frame_scale <= field_scale;
    frame_loop <= field_loop;
    frame_weight <= field_weight;
    frame_enable <= field_enable;
  end

  // branch data, scaled to W bits
  logic [1:0]  branch_index;
  logic        zero_sample;
  logic [31:0] branch_word;

  assign branch_index = busy ? branch : 2'd0;
  assign zero_sample = busy ? !from_entry : begin_zero;
  assign branch_word = entry_word[32 * branch_index +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      sample_valid <= busy ? member : join_frame;
      desc_valid <= busy & last & (branch == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (zero_sample) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= branch_word[15 -: W];
      sample_q <= branch_word[31 -: W];
    end
    sample_scale <= accept ? field_scale : frame_scale;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_start <= 1'b0;
      short_period <= 1'b0;
      sample_cut <= 1'b0;
    end else begin
      early_start <= early;
      short_period <= closing & frame_short;
      sample_cut <= cut;
    end
  end

  // a descriptor leaves with the last branch of its frame, and branches leave four in a row
  descriptor_with_sample: assert property (@(posedge clk) disable iff (!rst_n)
    desc_valid |-> sample_valid);

  // disable iff sees only the present cycle, and a short reset can cut a sample's branch cycles, so
  // the reset must also have been high at the four edges looked back over
  four_branches: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    && $past(sample_valid, 3) && !$past(sample_valid, 4) |-> $past(sample_valid, 2) && $past(sample_valid) && sample_valid);

  // the descriptor is read from the frame registers, which hold until the next accept
  assign desc_symbol = frame_symbol;
  assign desc_phase = frame_phase;
  assign desc_bad = frame_bad;
  assign desc_scale = frame_scale;
  assign desc_loop = frame_loop;
  assign desc_weight = frame_weight;
  assign desc_enable = frame_enable;

endmodule
