`timescale 1ns/1ps

module branch_tb;

  localparam int MAX_CASES = 16;
  localparam int FIRST_TARGET = 3;
  localparam int FRAME_SAMPLES = 512;
  localparam int PERIOD_SAMPLES = 576;
  localparam logic [7:0] ADDRESS_BRANCH = 8'h0A;

  logic clk = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic core_rst_sample_n = 1'b0;

  always #0.5 clk = !clk;

  // settings
  int sample_period_ps;
  int sample_phase_ps;
  int case_count;
  int frame_count;
  logic [11:0] cases [MAX_CASES];

  // sample clock at the runner's period and phase
  initial begin
    if (!$value$plusargs("sample_period=%d", sample_period_ps)) sample_period_ps = 4250;
    if (!$value$plusargs("sample_phase=%d", sample_phase_ps)) sample_phase_ps = 100;
    #(sample_phase_ps / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #(sample_period_ps / 2000.0);
      clk_sample = 1'b0;
      #(sample_period_ps / 2000.0);
    end
  end

  // register file, with the register port's crossing driven from the core clock
  logic        request = 1'b0;
  logic        write = 1'b1;
  logic [7:0]  address = ADDRESS_BRANCH;
  logic [9:0]  write_data = '0;
  logic        acknowledge;
  logic [31:0] read_data;

  logic [8:0]  field_scale;
  logic [9:0]  field_loop;
  logic [5:0]  field_weight;
  logic [3:0]  field_enable;

  logic        early_start;
  logic        short_period;
  logic        sample_cut;
  logic [7:0]  live_symbol;
  logic [1:0]  live_phase;

  reg_file u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .port_rst_n     (1'b1),
    .port_run       (1'b1),
    .request        (request),
    .access_address (address),
    .access_write   (write),
    .access_data    (write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .early_start    (early_start),
    .short_period   (short_period),
    .sample_cut     (sample_cut),
    .overrun        (1'b0),
    .realigned      (1'b0),
    .warm           (1'b0),
    .output_frame   (1'b0),
    .live_symbol    (live_symbol),
    .live_phase     (live_phase),
    .theta          (24'd0),
    .tau            (24'd0),
    .omega_theta    (24'd0),
    .omega_tau      (24'd0),
    .active_mask    (4'hF),
    .field_scale    (field_scale),
    .field_loop     (field_loop),
    .field_weight   (field_weight),
    .field_enable   (field_enable)
  );

  // input stage
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_sym_start = 1'b0;

  logic         desc_valid;
  logic [7:0]   desc_symbol;
  logic [3:0]   desc_enable;

  input_stage #(
    .W (14)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .clk_sample        (clk_sample),
    .sample_rst_n      (sample_rst_n),
    .core_rst_sample_n (core_rst_sample_n),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sym_start      (in_sym_start),
    .field_scale       (field_scale),
    .field_loop        (field_loop),
    .field_weight      (field_weight),
    .field_enable      (field_enable),
    .realign_valid     (1'b0),
    .realign_offset    (2'd0),
    .sample_valid      (),
    .sample_i          (),
    .sample_q          (),
    .sample_scale      (),
    .desc_valid        (desc_valid),
    .desc_symbol       (desc_symbol),
    .desc_phase        (),
    .desc_bad          (),
    .desc_scale        (),
    .desc_loop         (),
    .desc_weight       (),
    .desc_enable       (desc_enable),
    .early_start       (early_start),
    .short_period      (short_period),
    .sample_cut        (sample_cut),
    .live_symbol       (live_symbol),
    .live_phase        (live_phase)
  );

  // symbols of 512 valid samples and a 64-sample prefix, back to back
  logic traffic = 1'b0;

  initial begin
    wait (traffic);
    for (int symbol = 0; ; symbol++) begin
      for (int n = 0; n < PERIOD_SAMPLES; n++) begin
        @(posedge clk_sample);
        #0.1;
        in_valid <= n < FRAME_SAMPLES;
        in_sym_start <= n == 0;
        in_data <= {4{16'(n), 16'(symbol)}};
      end
    end
  end

  // cycle of every accepted start, every ENABLE change and every BRANCH write
  int cycle = 0;
  int accept_cycles [$];
  int change_cycles [$];
  int write_cycles [$];
  logic [3:0] enable_before = 4'hF;
  logic [3:0] frame_enables [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (u_input.u_framer.accept) begin
        accept_cycles.push_back(cycle);
      end
      if (u_regs.write_strobe && u_regs.access_address == ADDRESS_BRANCH) begin
        write_cycles.push_back(cycle);
      end
      if (field_enable != enable_before) begin
        change_cycles.push_back(cycle);
      end
      if (desc_valid) begin
        $display("frame %0d symbol %0d enable %h accept %0d", frame_enables.size(), desc_symbol, desc_enable,
                 accept_cycles[frame_enables.size()]);
        frame_enables.push_back(desc_enable);
      end
    end
    enable_before <= field_enable;
  end

  // four-phase write, from request to the fall of acknowledge
  task automatic write_branch(input logic [3:0] value);
    #0.1;
    write_data <= {6'd0, value};
    request <= 1'b1;
    do @(posedge clk); while (!acknowledge);
    #0.1;
    request <= 1'b0;
    do @(posedge clk); while (acknowledge);
  endtask

  int errors = 0;

  initial begin
    #400us;
    $display("ERROR: %0d of %0d frames after 400 us", frame_enables.size(), frame_count);
    $finish;
  end

  initial begin
    string folder;
    int    latency;
    int    period;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors");
    if (!$value$plusargs("cases=%d", case_count)) $fatal(1, "no +cases");
    $readmemh({folder, "/cases.hex"}, cases);
    frame_count = FIRST_TARGET + 2 * case_count;

    // Inputs change 0.1 ns after the rising edge of their clock, as a flop's output would. The
    // simulator runs a nonblocking assignment in an initial block as a blocking one, so a drive at
    // the edge itself would reach ungated flops at that edge and gated ones an edge later.
    repeat (10) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    @(posedge clk_sample);
    #0.1;
    core_rst_sample_n <= 1'b1;
    sample_rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // latency from the request to the write, measured on a write of the reset value
    begin
      int requested;
      requested = cycle;
      write_branch(4'hF);
      latency = write_cycles[0] - requested;
      $display("write latency %0d cycles", latency);
    end

    // the symbol period in core cycles, which must repeat exactly
    traffic = 1'b1;
    while (accept_cycles.size() < FIRST_TARGET) @(posedge clk);
    period = accept_cycles[1] - accept_cycles[0];
    if (accept_cycles[2] - accept_cycles[1] != period) begin
      $display("ERROR: starts accepted %0d and %0d cycles apart", period, accept_cycles[2] - accept_cycles[1]);
      errors++;
    end
    $display("period %0d cycles", period);

    // each case writes ahead of its target frame, and the frame after it shows the new value
    for (int number = 0; number < case_count; number++) begin
      int target;
      int offset;
      int issue;
      target = FIRST_TARGET + 2 * number;
      offset = int'($signed(cases[number][11:4]));
      while (accept_cycles.size() < target) @(posedge clk);
      issue = accept_cycles[target - 1] + period + offset - 1 - latency;
      if (issue <= cycle) begin
        $display("ERROR: case %0d is due at cycle %0d, which has passed", number, issue);
        errors++;
      end
      while (cycle < issue) @(posedge clk);
      write_branch(cases[number][3:0]);
    end

    while (frame_enables.size() < frame_count) @(posedge clk);
    repeat (10) @(posedge clk);

    // every case must have hit its cycle, or its frame proves nothing
    if (write_cycles.size() != case_count + 1 || change_cycles.size() != case_count) begin
      $display("ERROR: %0d writes and %0d changes of ENABLE, expected %0d and %0d", write_cycles.size() - 1,
               change_cycles.size(), case_count, case_count);
      errors++;
    end else begin
      for (int number = 0; number < case_count; number++) begin
        int target;
        int offset;
        int placed;
        target = FIRST_TARGET + 2 * number;
        offset = int'($signed(cases[number][11:4]));
        placed = change_cycles[number] - accept_cycles[target];
        $display("case %0d write %0d change %0d accept %0d offset %0d", number, write_cycles[number + 1],
                 change_cycles[number], accept_cycles[target], placed);
        if (change_cycles[number] != write_cycles[number + 1] + 1) begin
          $display("ERROR: case %0d: ENABLE changed %0d cycles after its write", number,
                   change_cycles[number] - write_cycles[number + 1]);
          errors++;
        end
        if (placed != offset) begin
          $display("ERROR: case %0d: ENABLE changed %0d cycles from the accept, not %0d", number, placed, offset);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("frames %0d", frame_enables.size());
    end else begin
      $display("errors %0d", errors);
    end
    $finish;
  end

endmodule
