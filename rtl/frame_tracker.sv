module frame_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [7:0]  desc_symbol,
  input  logic [1:0]  desc_phase,
  input  logic        desc_bad,
  input  logic [8:0]  desc_scale,
  input  logic [9:0]  desc_loop,
  input  logic [5:0]  desc_weight,
  input  logic [3:0]  desc_enable,

  input  logic        realign_valid,
  input  logic [1:0]  realign_offset,

  input  logic        fft_valid,
  input  logic [10:0] fft_index,

  output logic        frame_active,
  output logic        frame_start,
  output logic        frame_end,
  output logic [7:0]  frame_symbol,
  output logic [1:0]  frame_phase,
  output logic        frame_bad,
  output logic [8:0]  frame_scale,
  output logic [9:0]  frame_loop,
  output logic [5:0]  frame_weight,
  output logic [3:0]  frame_enable,
  output logic        frame_bank
);

  typedef struct packed {
    logic [3:0] enable;
    logic [7:0] symbol;
    logic [1:0] phase;
    logic       bad;
    logic [8:0] scale;
    logic [9:0] loop;
    logic [5:0] weight;
  } descriptor_t;

  descriptor_t queue [2];
  descriptor_t current;
  logic [1:0]  count;
  logic        in_frame;
  logic        bank;

  // realign offset on everything not yet started
  logic [1:0]  phase_step;
  descriptor_t incoming;
  descriptor_t head;
  descriptor_t second;

  assign phase_step = realign_valid ? realign_offset : 2'd0;

  always_comb begin
    incoming.symbol = desc_symbol;
    incoming.phase = desc_phase + phase_step;
    incoming.bad = desc_bad;
    incoming.scale = desc_scale;
    incoming.loop = desc_loop;
    incoming.weight = desc_weight;
    incoming.enable = desc_enable;
    head = queue[0];
    head.phase = queue[0].phase + phase_step;
    second = queue[1];
    second.phase = queue[1].phase + phase_step;
  end

  // frame boundaries
  // index_zero follows fft_index == 0 from the FFT's own count, one cycle ahead, so that
  // frame_start needs no wide compare in the clock gates that it enables here and in the combiner
  logic index_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_zero <= 1'b1;
    end else if (fft_valid) begin
      index_zero <= fft_index == 11'd2047;
    end
  end

  index_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    index_zero == (fft_index == 11'd0));

  assign frame_start = fft_valid && index_zero && count != 2'd0;
  assign frame_end = fft_valid && fft_index == 11'd2047 && in_frame;
  assign frame_active = frame_start || in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      bank <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end
      if (frame_end) begin
        bank <= !bank;
      end
    end
  end

  // descriptor queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      case ({desc_valid, frame_start})
        2'b10: begin
          if (count != 2'd2) begin
            count <= count + 2'd1;
          end
        end
        2'b01: begin
          count <= count - 2'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // a realign alone moves only the phase fields, through the default case
  logic queue_clk;
  logic current_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (desc_valid || frame_start || realign_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    case ({desc_valid, frame_start})
      2'b10: begin
        queue[0] <= (count == 2'd0) ? incoming : head;
        queue[1] <= (count == 2'd1) ? incoming : second;
      end
      2'b01: begin
        queue[0] <= second;
        queue[1] <= second;
      end
      2'b11: begin
        queue[0] <= (count == 2'd2) ? second : incoming;
        queue[1] <= incoming;
      end
      default: begin
        queue[0] <= head;
        queue[1] <= second;
      end
    endcase
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= head;
  end

  // current frame
  descriptor_t shown;

  assign shown = frame_start ? head : current;
  assign frame_symbol = shown.symbol;
  assign frame_phase = shown.phase;
  assign frame_bad = shown.bad;
  assign frame_scale = shown.scale;
  assign frame_loop = shown.loop;
  assign frame_weight = shown.weight;
  assign frame_enable = shown.enable;
  assign frame_bank = bank;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_overflow: assert (!(desc_valid && count == 2'd2 && !frame_start));
    end
  end

endmodule
