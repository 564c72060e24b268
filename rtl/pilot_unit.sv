module pilot_unit #(
  parameter int W = demod_pkg::WORD_BITS,
  // sum widths from a branch term of 2W+1 bits, four branches, 43 pilots, |kk| < 2^8 and kk^2 < 2^16
  localparam int PRODUCT_BITS = 2 * W + 1,
  localparam int CARRIER_BITS = PRODUCT_BITS + 2,
  localparam int PHASE_SUM_BITS = CARRIER_BITS + 6,
  localparam int TIMING_IMAG_BITS = PHASE_SUM_BITS + 8,
  localparam int TIMING_REAL_BITS = PHASE_SUM_BITS + 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        fft_valid,
  input  logic [W-1:0]                fft_i,
  input  logic [W-1:0]                fft_q,
  input  logic [10:0]                 fft_index,

  input  logic                        frame_active,
  input  logic                        frame_start,
  input  logic                        frame_end,
  input  logic [7:0]                  frame_symbol,
  input  logic [1:0]                  frame_phase,
  input  logic                        frame_bad,
  input  logic [8:0]                  frame_scale,
  input  logic [9:0]                  frame_loop,
  input  logic [5:0]                  frame_weight,
  input  logic [3:0]                  frame_enable,
  input  logic                        frame_bank,

  input  logic [23:0]                 theta,
  input  logic [23:0]                 tau,

  output logic                        realign_valid,
  output logic [1:0]                  realign_offset,

  output logic                        loop_request,
  output logic                        loop_capture,
  output logic                        loop_update,
  output logic [9:0]                  loop_field,
  output logic [3:0]                  loop_mask,
  output logic [PHASE_SUM_BITS-1:0]   loop_phase_imag,
  output logic [PHASE_SUM_BITS-1:0]   loop_phase_real,
  output logic [TIMING_IMAG_BITS-1:0] loop_timing_imag,
  output logic [TIMING_REAL_BITS-1:0] loop_timing_real,

  output logic                        frame_ready,
  output logic                        ready_output,
  output logic                        ready_bank,
  output logic [7:0]                  ready_symbol,
  output logic [3:0]                  ready_scale_count,
  output logic [23:0]                 ready_theta,
  output logic [23:0]                 ready_tau,
  output logic [5:0]                  ready_weight,
  output logic [3:0]                  ready_mask,
  output logic [31:0]                 ready_new_symbols,
  output logic [31:0]                 ready_old_symbols,
  output logic [15:0]                 ready_new_counts,
  output logic [15:0]                 ready_old_counts,

  input  logic                        history_read_en,
  input  logic [7:0]                  history_read_address,
  output logic                        history_read_grant,
  output logic [255:0]                history_read_data,

  output logic                        warm,
  output logic                        realigned,
  output logic                        output_frame
);

  // pipeline drain between the last FFT output and the decisions
  localparam int DRAIN_CYCLES = 20;

  function automatic logic [511:0] sign_table();
    for (int carrier = 0; carrier < 512; carrier++) begin
      sign_table[carrier] = demod_pkg::pilot_sign(9'(carrier));
    end
  endfunction

  localparam logic [511:0] PILOT_SIGNS = sign_table();

  function automatic logic [1:0] residue3(input logic [8:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    case (folded)
      3'd0, 3'd3, 3'd6: residue3 = 2'd0;
      3'd1, 3'd4: residue3 = 2'd1;
      default: residue3 = 2'd2;
    endcase
  endfunction

  function automatic logic [3:0] ones(input logic [8:0] value);
    ones = 4'd0;
    for (int position = 0; position < 9; position++) begin
      ones = ones + 4'(value[position]);
    end
  endfunction

  function automatic logic [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > (W+2)'((1 <<< (W - 1)) - 1)) begin
      saturate = W'((1 <<< (W - 1)) - 1);
    end else if (value < -(W+2)'(1 <<< (W - 1))) begin
      saturate = W'(1 <<< (W - 1));
    end else begin
      saturate = value[W-1:0];
    end
  endfunction

  // hold-off counts, updated as a frame arrives and before any of its sums
  logic [3:0] hold_off [4];
  logic [3:0] hold_off_next [4];
  logic [3:0] settled;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (!frame_enable[b]) begin
        hold_off_next[b] = 4'd0;
      end else if (!frame_bad && hold_off[b] != 4'd8) begin
        hold_off_next[b] = hold_off[b] + 4'd1;
      end else begin
        hold_off_next[b] = hold_off[b];
      end
      settled[b] = hold_off_next[b] == 4'd8;
    end
  end

  logic hold_off_clk;

  clock_gate u_hold_off_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_off_clk)
  );

  always_ff @(posedge hold_off_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        hold_off[b] <= 4'd8;
      end
    end else begin
      hold_off <= hold_off_next;
    end
  end

  // frame fields for the stream, loaded at the first FFT output of a frame
  logic [1:0]  phase;
  logic        good;
  logic [3:0]  enable;
  logic [3:0]  mask;
  logic [23:0] theta_frame;
  logic [23:0] tau_frame;
  logic [23:0] theta_rounded;
  logic        frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    phase <= frame_phase;
    good <= !frame_bad;
    enable <= frame_enable;
    mask <= frame_enable & settled;
    theta_frame <= theta;
    tau_frame <= tau;
    theta_rounded <= theta + 24'd8192;
  end

  // A frame whose FFT output began before the re-alignment of the frame before took its pilot
  // phase before the correction, and its pilots are written under that phase. It is stale: it
  // counts as no observation, so it changes no age or count, its offset is neither compared nor
  // kept, and it is not output. A frame that begins with the re-alignment takes the corrected phase.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (frame_start) begin
      stale <= 1'b0;
    end else if (realign_valid && frame_active) begin
      stale <= 1'b1;
    end
  end

  // The next frame's FFT output can begin right after the last one of this frame, before the
  // decision, so the decision takes its fields from a copy made at the last FFT output.
  logic [1:0] record_phase;
  logic       record_good;
  logic       record_stale;
  logic [7:0] record_symbol;
  logic [3:0] record_scale_count;
  logic [9:0] record_loop;
  logic [3:0] record_enable;
  logic [3:0] record_mask;
  logic       record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_phase <= phase;
    record_good <= good;
    record_stale <= stale;
    record_symbol <= frame_symbol;
    record_scale_count <= ones(frame_scale);
    record_loop <= frame_loop;
    record_enable <= enable;
    record_mask <= mask;
  end

  // stage 1: carrier of the sample
  logic         s1_valid;
  logic [W-1:0] s1_i;
  logic [W-1:0] s1_q;
  logic [1:0]   s1_branch;
  logic [8:0]   s1_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fft_valid && frame_active;
    end
  end

  always_ff @(posedge clk) begin
    s1_i <= fft_i;
    s1_q <= fft_q;
    s1_branch <= fft_index[1:0];
    s1_carrier <= demod_pkg::bitrev9(fft_index[10:2]);
  end

  logic       s1_grid;
  logic [1:0] s1_class;
  logic       s1_pilot;

  assign s1_grid = residue3(s1_carrier) == 2'd0;
  assign s1_class = 2'd0 - s1_carrier[1:0];
  assign s1_pilot = s1_valid && good && s1_grid && s1_class == phase;

  // the mask bit of each sample's branch travels with it, since the fields change at the next frame
  logic s1_keep;

  assign s1_keep = mask[s1_branch];

  // stage 2: row, sign, boost removal, phase products
  logic                s2_pilot;
  logic [1:0]          s2_branch;
  logic signed [8:0]   s2_offset;
  logic [7:0]          s2_row;
  logic                s2_sign;
  logic signed [W:0]   s2_diff_i;
  logic signed [W:0]   s2_diff_q;
  logic signed [17:0]  s2_turn_low;
  logic signed [17:0]  s2_turn_middle;
  logic [23:0]         s2_turn_high;
  logic                s2_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_pilot <= 1'b0;
    end else begin
      s2_pilot <= s1_pilot;
    end
  end

  always_ff @(posedge clk) begin
    s2_branch <= s1_branch;
    s2_offset <= $signed(s1_carrier);
    s2_row <= 8'((17'(s1_carrier) * 17'd171) >> 9);
    s2_sign <= PILOT_SIGNS[s1_carrier];
    s2_diff_i <= $signed({s1_i[W-1], s1_i}) - ($signed({s1_i[W-1], s1_i}) >>> 2);
    s2_diff_q <= $signed({s1_q[W-1], s1_q}) - ($signed({s1_q[W-1], s1_q}) >>> 2);
    s2_turn_low <= $signed(s1_carrier) * $signed({1'b0, tau_frame[7:0]});
    s2_turn_middle <= $signed(s1_carrier) * $signed({1'b0, tau_frame[15:8]});
    s2_turn_high <= {8'(s1_carrier[7:0] * tau_frame[23:16]) + theta_rounded[23:16], theta_rounded[15:0]};
    s2_keep <= s1_keep;
  end

  // stage 3: observation, phase partial sums
  logic              s3_pilot;
  logic [1:0]        s3_branch;
  logic signed [8:0] s3_offset;
  logic [W-1:0]      s3_i;
  logic [W-1:0]      s3_q;
  logic [23:0]       s3_turn_low;
  logic [23:0]       s3_turn_high;
  logic              s3_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_pilot <= 1'b0;
    end else begin
      s3_pilot <= s2_pilot;
    end
  end

  always_ff @(posedge clk) begin
    s3_branch <= s2_branch;
    s3_offset <= s2_offset;
    s3_i <= saturate(s2_sign ? -(W+2)'(s2_diff_i) : (W+2)'(s2_diff_i));
    s3_q <= saturate(s2_sign ? -(W+2)'(s2_diff_q) : (W+2)'(s2_diff_q));
    s3_turn_low <= 24'(s2_turn_low) + (24'(s2_turn_middle) << 8);
    s3_turn_high <= s2_turn_high;
    s3_keep <= s2_keep;
  end

  // stage 4: table index of theta + kk tau
  logic              s4_pilot;
  logic [1:0]        s4_branch;
  logic signed [8:0] s4_offset;
  logic [W-1:0]      s4_i;
  logic [W-1:0]      s4_q;
  logic [9:0]        s4_index;
  logic              s4_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_pilot <= 1'b0;
    end else begin
      s4_pilot <= s3_pilot;
    end
  end

  always_ff @(posedge clk) begin
    s4_branch <= s3_branch;
    s4_offset <= s3_offset;
    s4_i <= s3_i;
    s4_q <= s3_q;
    s4_index <= 10'((s3_turn_low + s3_turn_high) >> 14);
    s4_keep <= s3_keep;
  end

  // de-rotation, four cycles
  logic [W-1:0] rotated_i;
  logic [W-1:0] rotated_q;

  rotator #(
    .IN_BITS  (W),
    .OUT_BITS (W)
  ) u_derotate (
    .clk   (clk),
    .in_i  (s4_i),
    .in_q  (s4_q),
    .index (s4_index),
    .out_i (rotated_i),
    .out_q (rotated_q)
  );

  logic [3:0]       tag_pilot;
  logic [1:0]       tag_branch [4];
  logic [8:0]       tag_offset [4];
  logic [2:0]       tag_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pilot <= 4'd0;
    end else begin
      tag_pilot <= {tag_pilot[2:0], s4_pilot};
    end
  end

  always_ff @(posedge clk) begin
    tag_branch[0] <= s4_branch;
    tag_offset[0] <= s4_offset;
    tag_keep <= {tag_keep[1:0], s4_keep};
    for (int stage = 1; stage < 4; stage++) begin
      tag_branch[stage] <= tag_branch[stage - 1];
      tag_offset[stage] <= tag_offset[stage - 1];
    end
  end

  logic       s8_pilot;
  logic [1:0] s8_branch;
  logic [8:0] s8_offset;

  assign s8_pilot = tag_pilot[3];
  assign s8_branch = tag_branch[3];
  assign s8_offset = tag_offset[3];

  // history sweep after reset
  logic       sweep_active;
  logic [7:0] sweep_row;
  logic       sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= 8'd0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // history port
  logic         read_first;
  logic         read_wanted;
  logic         write_outstanding;
  logic         read_request;
  logic         write_request;
  logic [7:0]   pilot_row;
  logic         history_enable;
  logic         history_write;
  logic [7:0]   history_address;
  logic [255:0] history_write_data;
  logic [1:0]   read_pending;

  // A pilot's read waits while the last pilot of the frame before still has its write to do, which
  // happens only when the next frame's FFT output follows within a few cycles. The sample stays in
  // stage 2 for its four branches, so the row is still at hand, and its read data still comes in
  // time for the loop sums of branch 0.
  assign read_first = s2_pilot && s2_branch == 2'd0;
  assign write_request = s8_pilot && s8_branch == 2'd3;
  assign read_request = (read_first || read_wanted) && !write_request && !write_outstanding;
  assign history_read_grant = !(sweep_active || write_request || read_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      read_pending <= 2'd0;
      read_wanted <= 1'b0;
      write_outstanding <= 1'b0;
    end else begin
      history_enable <= sweep_active || write_request || read_request || history_read_en;
      history_write <= sweep_active || write_request;
      read_pending <= {read_pending[0], read_request && !sweep_active};
      read_wanted <= (read_first || read_wanted) && !read_request;
      if (read_request) begin
        write_outstanding <= 1'b1;
      end else if (write_request) begin
        write_outstanding <= 1'b0;
      end
    end
  end

  // Rows 0, 8, 16 to 168 each have a second place in the rows above the grid positions. Their
  // pilots are those of phase 0 that leave the FFT among its first 64 outputs. While the grid of
  // the last good frame is still read, a following frame writes these rows to their other place,
  // since it would otherwise overwrite rows that the grid has not read yet. Every other pilot comes
  // at least 256 cycles after its frame's first output, when the grid is done.
  localparam int SECOND_BASE = 171;
  localparam int MOVABLE_ROWS = 22;

  function automatic logic movable(input logic [7:0] row);
    movable = row[2:0] == 3'd0;
  endfunction

  function automatic logic [7:0] place(input logic [7:0] row, input logic second);
    place = second ? 8'(SECOND_BASE) + 8'(row[7:3]) : row;
  endfunction

  // bit-reversed position among the first 64 FFT outputs of the pilot of movable row 8 t
  function automatic logic [5:0] position(input logic [4:0] index);
    logic [5:0] carrier;
    carrier = 6'(index) + {index, 1'b0};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      position[bit_index] = carrier[5 - bit_index];
    end
  endfunction

  logic                    grid_pending;
  logic                    moved_any;
  logic [5:0]              moved_last;
  logic [MOVABLE_ROWS-1:0] in_second;
  logic                    move;
  logic                    grid_last_read;

  assign move = write_request && movable(pilot_row) && grid_pending;
  assign grid_last_read = history_read_en && history_read_grant && history_read_address == 8'd170;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_pending <= 1'b0;
      moved_any <= 1'b0;
    end else begin
      if (frame_end && good) begin
        grid_pending <= 1'b1;
        moved_any <= 1'b0;
      end else if (grid_last_read) begin
        grid_pending <= 1'b0;
      end
      if (move) begin
        moved_any <= 1'b1;
      end
    end
  end

  logic second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (move || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      in_second <= '0;
    end else begin
      in_second[pilot_row[7:3]] <= !in_second[pilot_row[7:3]];
      moved_last <= position(pilot_row[7:3]);
    end
  end

  // Pilots reach the rows in bit-reversed carrier order, so a row was moved while this grid is
  // pending when its own pilot comes no later than the last one moved.
  logic read_moved;
  logic pilot_second;
  logic write_second;
  logic grid_second;

  assign read_moved = grid_pending && moved_any && position(history_read_address[7:3]) <= moved_last;
  assign pilot_second = movable(s2_row) && in_second[s2_row[7:3]];
  assign write_second = movable(pilot_row) && (in_second[pilot_row[7:3]] ^ grid_pending);
  assign grid_second = movable(history_read_address) && (in_second[history_read_address[7:3]] ^ read_moved);

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      history_address <= sweep_row;
    end else if (write_request) begin
      history_address <= place(pilot_row, write_second);
    end else if (read_request) begin
      history_address <= place(s2_row, pilot_second);
    end else begin
      history_address <= place(history_read_address, grid_second);
    end
  end

  logic pilot_row_clk;

  clock_gate u_pilot_row_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (pilot_row_clk)
  );

  always_ff @(posedge pilot_row_clk) begin
    pilot_row <= s2_row;
  end

  // row to write: the newest observation read moves to the older half, O' of the four branches
  // becomes the newest; the older half also serves as R of the loop sums
  logic         older_clk;
  logic [127:0] older;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (sweep_active || read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    if (sweep_active) begin
      older <= '0;
    end else begin
      older <= history_read_data[127:0];
    end
  end

  assign history_write_data[255:128] = older;

  for (genvar branch = 0; branch < 4; branch++) begin : g_newest
    logic newest_clk;

    clock_gate u_newest_gate (
      .clk         (clk),
      .enable      (sweep_active || (s8_pilot && s8_branch == 2'(branch))),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    logic [31:0] newest;

    always_ff @(posedge newest_clk) begin
      if (sweep_active) begin
        newest <= '0;
      end else begin
        newest <= {16'($signed(rotated_q)), 16'($signed(rotated_i))};
      end
    end

    assign history_write_data[32 * branch +: 32] = newest;
  end

  sram_256x256 u_history (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // loop error sums, the old observation picked a cycle ahead
  logic [W-1:0] old_i;
  logic [W-1:0] old_q;
  logic         error_adding;
  logic         sums_capture;

  // R of a branch outside the mask reads as zero, which takes it out of all four sums
  always_ff @(posedge clk) begin
    old_i <= history_write_data[128 + 32 * tag_branch[2] +: W] & {W{tag_keep[2]}};
    old_q <= history_write_data[144 + 32 * tag_branch[2] +: W] & {W{tag_keep[2]}};
  end

  loop_error #(
    .W (W)
  ) u_error (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (sums_capture || !rst_n),
    .observation_valid  (s8_pilot),
    .observation_branch (s8_branch),
    .observation_offset (s8_offset),
    .new_i              (rotated_i),
    .new_q              (rotated_q),
    .old_i              (old_i),
    .old_q              (old_q),
    .adding             (error_adding),
    .phase_imag         (loop_phase_imag),
    .phase_real         (loop_phase_real),
    .timing_imag        (loop_timing_imag),
    .timing_real        (loop_timing_real)
  );

  // pilot power per candidate phase
  logic       half;
  logic       decide;
  logic       decided;
  logic [1:0] measured_phase;

  phase_detector #(
    .W (W)
  ) u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (frame_start),
    .half           (half),
    .sample_valid   (s1_valid && s1_grid && enable[s1_branch]),
    .sample_class   (s1_class),
    .sample_i       (s1_i),
    .sample_q       (s1_q),
    .decide         (decide),
    .decided        (decided),
    .measured_phase (measured_phase)
  );

  logic [4:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (frame_end) begin
      drain <= 5'(DRAIN_CYCLES);
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  // The loop sums of a frame are final some cycles after its last FFT output and the first pilot
  // of the next frame adds to them no earlier than 17 cycles after that frame's first output, so
  // they are handed to the loops and cleared in between.
  assign half = fft_valid && frame_active && fft_index == 11'd1024;
  assign sums_capture = drain == 5'd4;
  assign decide = drain == 5'd1;

  // ages, warm-up counts and phase offset
  logic [7:0] new_symbols [4];
  logic [7:0] old_symbols [4];
  logic [3:0] new_counts [4];
  logic [3:0] old_counts [4];
  logic [1:0] counts [4];
  logic [1:0] previous_offset;

  logic [1:0] offset;
  logic [1:0] counts_next [4];
  logic       warm_next;
  logic       frame_output;
  logic       drift_update;
  logic       realign;
  logic       counted;

  // a frame good at the input and not stale is an observation of its phase
  assign counted = record_good && !record_stale;

  always_comb begin
    offset = (measured_phase - record_phase) & {2{record_enable != 4'd0}};
    warm_next = 1'b1;
    for (int q = 0; q < 4; q++) begin
      counts_next[q] = counts[q];
      if (2'(q) == record_phase && counts[q] != 2'd2) begin
        counts_next[q] = counts[q] + 2'd1;
      end
      warm_next = warm_next && counts_next[q] == 2'd2;
    end
    frame_output = counted && offset == 2'd0 && warm_next;
    drift_update = frame_output && record_symbol - new_symbols[record_phase] == 8'd4;
    realign = counted && offset != 2'd0 && offset == previous_offset;
  end

  // ages of each phase, with the reset in every gate
  for (genvar q = 0; q < 4; q++) begin : g_age
    logic age_clk;

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      ((decided && counted && record_phase == 2'(q)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    logic [7:0] new_symbol;
    logic [7:0] old_symbol;
    logic [3:0] new_count;
    logic [3:0] old_count;

    always_ff @(posedge age_clk) begin
      if (!rst_n) begin
        new_symbol <= 8'd0;
        old_symbol <= 8'd0;
        new_count <= 4'd0;
        old_count <= 4'd0;
      end else begin
        new_symbol <= record_symbol;
        old_symbol <= new_symbol;
        new_count <= record_scale_count;
        old_count <= new_count;
      end
    end

    assign new_symbols[q] = new_symbol;
    assign old_symbols[q] = old_symbol;
    assign new_counts[q] = new_count;
    assign old_counts[q] = old_count;
  end

  logic counts_clk;

  clock_gate u_counts_gate (
    .clk         (clk),
    .enable      ((decided && counted) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        counts[q] <= 2'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        counts[q] <= realign ? 2'd0 : counts_next[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_offset <= 2'd0;
    end else if (decided && counted && record_enable != 4'd0) begin
      previous_offset <= realign ? 2'd0 : offset;
    end
  end

  // requests after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_request <= 1'b0;
      loop_update <= 1'b0;
      frame_ready <= 1'b0;
      ready_output <= 1'b0;
      realign_valid <= 1'b0;
      realign_offset <= 2'd0;
      output_frame <= 1'b0;
    end else begin
      loop_request <= decided;
      loop_update <= decided && drift_update;
      frame_ready <= decided && record_good;
      ready_output <= decided && frame_output;
      realign_valid <= decided && realign;
      realign_offset <= (decided && realign) ? offset : 2'd0;
      output_frame <= decided && frame_output;
    end
  end

  assign loop_capture = sums_capture;
  assign loop_field = record_loop;
  assign loop_mask = record_mask;
  assign realigned = realign_valid;
  assign warm = counts[0] == 2'd2 && counts[1] == 2'd2 && counts[2] == 2'd2 && counts[3] == 2'd2;

  // frame record: the fields below are valid with frame_end, the ages with frame_ready
  assign ready_bank = frame_bank;
  assign ready_symbol = frame_symbol;
  assign ready_scale_count = ones(frame_scale);
  assign ready_theta = theta_frame;
  assign ready_tau = tau_frame;
  assign ready_weight = frame_weight;
  assign ready_mask = mask;
  assign ready_new_symbols = {new_symbols[3], new_symbols[2], new_symbols[1], new_symbols[0]};
  assign ready_old_symbols = {old_symbols[3], old_symbols[2], old_symbols[1], old_symbols[0]};
  assign ready_new_counts = {new_counts[3], new_counts[2], new_counts[1], new_counts[0]};
  assign ready_old_counts = {old_counts[3], old_counts[2], old_counts[1], old_counts[0]};

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      sweep_before_pilots: assert (!(sweep_active && (read_request || write_request)));
      one_access_per_cycle: assert (!(read_request && write_request));
      read_in_time: assert (!(read_wanted && s2_branch == 2'd3));
      sums_final: assert (!(sums_capture && error_adding));
      no_realign_disabled: assert (!(decided && record_enable == 4'd0 && realign));
      moves_in_order: assert (!(move && moved_any && position(pilot_row[7:3]) <= moved_last));
      // only the last phase 1 pilots of the frame that ends write in the first cycles of its grid
      grid_before_late_pilots: assert (!(write_request && grid_pending && !movable(pilot_row)
                                         && !(pilot_row[1:0] == 2'd1 && drain > 5'd12)));
      for (int b = 0; b < 4; b++) begin
        hold_off_range: assert (hold_off[b] <= 4'd8);
      end
    end
  end

endmodule
