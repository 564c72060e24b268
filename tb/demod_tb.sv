`timescale 1ns / 1ps

module demod_tb;

  localparam int StimDepth = 1 << 17;
  localparam int EventDepth = 1 << 12;
  localparam int ExpectDepth = 1 << 16;
  localparam int ErrorDepth = 1 << 12;
  localparam int Carriers = 512;
  localparam int FrameDepth = ExpectDepth / Carriers;

  localparam real SamplePeriod = 4.069;
  localparam real RegPeriod = 10.0;
  localparam real CoreDrive = 0.1;
  localparam real SampleDrive = 0.25;
  localparam real RegDrive = 0.5;

  // stimulus cycle 0 comes this many sample cycles after the start-up resets are released
  localparam int LeadCycles = 100;
  localparam int TailCycles = 600;
  localparam int WatchdogCycles = 2500;

  // between two cases of a run every reset is held low this many sample cycles
  localparam int RestartCycles = 16;

  // a stall event longer than the budget may cut the frame it lands in
  localparam int StallBudget = 290;
  localparam int AckTimeout = 1000;
  localparam int ReportLimit = 10;

  localparam logic [7:0] KindWrite = 8'h01;
  localparam logic [7:0] KindRead = 8'h02;
  localparam logic [7:0] KindCoreReset = 8'h03;
  localparam logic [7:0] KindSampleReset = 8'h04;
  localparam logic [7:0] KindRegReset = 8'h05;
  localparam logic [7:0] KindStall = 8'h06;
  localparam logic [7:0] KindReadAny = 8'h07;
  localparam logic [7:0] KindCoreResetAt = 8'h08;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // ports
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sym_start = 1'b0;
  wire [15:0] err_phase;
  wire [15:0] err_timing;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [15:0] out_weight;
  wire [8:0] out_carrier;
  wire out_valid;
  logic out_ready = 1'b1;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic reg_we = 1'b0;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  demod dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_sym_start (in_sym_start),
    .err_phase    (err_phase),
    .err_timing   (err_timing),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_weight   (out_weight),
    .out_carrier  (out_carrier),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_we       (reg_we),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case data, each entry one bit wider than its file word so an unread entry shows
  logic [31:0] sizes [0:3];
  logic [135:0] stim [0:StimDepth - 1];
  logic [96:0] events [0:EventDepth - 1];
  logic [64:0] expected [0:ExpectDepth - 1];
  logic [32:0] errors [0:ErrorDepth - 1];

  int unsigned stim_count;
  int unsigned event_count;
  int unsigned expect_count;
  int unsigned error_count;

  string run_name = "";
  string case_names [$];
  int unsigned case_index = 0;
  string test_name = "";
  string case_folder = "tests/cases";
  real core_period = 0.943;
  int unsigned seed = 0;
  bit random_ready = 1'b0;
  int unsigned scan_setting = 0;

  bit loaded = 1'b0;
  bit case_ready = 1'b0;
  bit finished = 1'b0;
  bit core_released = 1'b0;
  bit sample_released = 1'b0;
  bit reg_released = 1'b0;
  bit stimulus_started = 1'b0;
  int unsigned last_activity = 0;
  int unsigned watchdog_cycles = 0;

  int unsigned failures = 0;
  int unsigned mismatches = 0;
  bit case_reported = 1'b0;

  task automatic fail(input string message, input bit shown = 1'b0);
    failures++;
    if (failures <= ReportLimit || shown) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string folder;
    string names [5] = '{"sizes", "stim", "events", "expect", "errors"};

    folder = {case_folder, "/", test_name};
    foreach (names[index]) begin
      if (!file_exists({folder, "/", names[index], ".hex"})) begin
        fail($sformatf("missing case file %s/%s.hex", folder, names[index]));
      end
    end
    if (failures != 0) begin
      return;
    end

    foreach (sizes[index]) sizes[index] = 32'hffff_ffff;
    $readmemh({folder, "/sizes.hex"}, sizes);
    stim_count = sizes[0];
    event_count = sizes[1];
    expect_count = sizes[2];
    error_count = sizes[3];
    if (sizes[3] == 32'hffff_ffff || stim_count > StimDepth - 1 || event_count > EventDepth - 1
        || expect_count > ExpectDepth - 1 || error_count > ErrorDepth - 1) begin
      fail($sformatf("sizes.hex of %s is short or exceeds the bench's depths", test_name));
      return;
    end
    if (expect_count % Carriers != 0) begin
      fail($sformatf("expect.hex holds %0d lines, not whole frames", expect_count));
    end

    foreach (stim[index]) stim[index] = {1'b1, 135'd0};
    foreach (events[index]) events[index] = {1'b1, 96'd0};
    foreach (expected[index]) expected[index] = {1'b1, 64'd0};
    foreach (errors[index]) errors[index] = {1'b1, 32'd0};
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/errors.hex"}, errors);

    if ((stim_count != 0 && stim[stim_count - 1][135]) || !stim[stim_count][135]) begin
      fail($sformatf("stim.hex does not hold %0d lines", stim_count));
    end
    if ((event_count != 0 && events[event_count - 1][96]) || !events[event_count][96]) begin
      fail($sformatf("events.hex does not hold %0d lines", event_count));
    end
    if ((expect_count != 0 && expected[expect_count - 1][64]) || !expected[expect_count][64]) begin
      fail($sformatf("expect.hex does not hold %0d lines", expect_count));
    end
    if ((error_count != 0 && errors[error_count - 1][32]) || !errors[error_count][32]) begin
      fail($sformatf("errors.hex does not hold %0d lines", error_count));
    end

    for (int index = 0; index < expect_count; index++) begin
      if (expected[index][56:48] != 9'(index % Carriers)) begin
        fail($sformatf("expect.hex line %0d holds carrier %0d", index + 1, expected[index][56:48]));
        break;
      end
    end
  endtask

  task automatic split_cases();
    int unsigned first;

    first = 0;
    for (int index = 0; index <= run_name.len(); index++) begin
      if (index == run_name.len() || run_name[index] == ",") begin
        if (index == first) begin
          fail($sformatf("empty case name in +test=%s", run_name));
          return;
        end
        case_names.push_back(run_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    test_name = case_names[0];
  endtask

  // run length and watchdog bound from the stimulus
  task automatic plan_run();
    int unsigned stall_total;
    int unsigned start;
    int unsigned length;
    int unsigned finish_at;

    stall_total = 0;
    last_activity = stim_count;
    for (int index = 0; index < event_count; index++) begin
      start = events[index][95:64];
      length = 32'(events[index][15:0]);
      if (index > 0 && start < events[index - 1][95:64]) begin
        fail($sformatf("events.hex line %0d is out of order", index + 1));
      end
      case (events[index][63:56])
        KindWrite, KindRead, KindReadAny: finish_at = start + 64;
        KindCoreReset: finish_at = start + length / 4 + 1;
        KindCoreResetAt: finish_at = start + (32'(events[index][47:16]) + length) / 4 + 1;
        KindSampleReset: finish_at = start + length;
        KindRegReset: finish_at = start + length * 3;
        KindStall: begin
          finish_at = start + length / 4 + 1;
          stall_total += length;
        end
        default: begin
          fail($sformatf("events.hex line %0d has the unknown kind 0x%02h", index + 1, events[index][63:56]));
          finish_at = 0;
        end
      endcase
      if (finish_at > last_activity) begin
        last_activity = finish_at;
      end
    end
    watchdog_cycles = last_activity + WatchdogCycles + stall_total / 4;
  endtask

  // clocks, with unrelated phases
  function automatic real high_time(input real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = high_time(core_period);
    #0.137;
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    real high;
    high = high_time(SamplePeriod);
    #1.013;
    forever begin
      clk_sample = 1'b1;
      #(high);
      clk_sample = 1'b0;
      #(SamplePeriod - high);
    end
  end

  initial begin
    real high;
    high = high_time(RegPeriod);
    #2.71;
    forever begin
      clk_reg = 1'b1;
      #(high);
      clk_reg = 1'b0;
      #(RegPeriod - high);
    end
  end

  // requests from the event list to the domains
  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] line;
  } access_t;

  access_t access_queue [$];
  int unsigned core_reset_request = 0;
  int unsigned reg_reset_request = 0;
  int unsigned stall_request = 0;
  int unsigned sample_reset_left = 0;

  // a core reset counted in clk_core edges from a clk_sample edge
  bit timed_reset_armed = 1'b0;
  longint unsigned timed_reset_cycle = 0;
  int unsigned timed_reset_length = 0;
  realtime sample_edge_time = 0;
  realtime core_edge_time = 0;

  // sample side: stimulus and events
  int unsigned cycle = 0;
  longint unsigned core_cycle = 0;
  int unsigned event_index = 0;

  // An edge of clk_core at the same time as the clk_sample edge counts as before it, as it does for
  // a flop of the core domain. At most one core edge falls between the sample edge and this call.
  task automatic arm_timed_reset(input logic [31:0] edges, input int unsigned length, input int unsigned line);
    longint unsigned preceding;

    preceding = core_edge_time > sample_edge_time ? core_cycle - 1 : core_cycle;
    if (timed_reset_armed || edges < 2) begin
      fail($sformatf("events.hex line %0d: core reset at edge %0d cannot be armed", line, edges));
      return;
    end
    timed_reset_armed = 1'b1;
    timed_reset_cycle = preceding + edges;
    timed_reset_length = length;
  endtask

  task automatic dispatch(input logic [95:0] word, input int unsigned line);
    logic [7:0] kind;
    int unsigned length;

    kind = word[63:56];
    length = 32'(word[15:0]);
    case (kind)
      KindWrite, KindRead, KindReadAny: access_queue.push_back({kind, word[55:48], word[47:16], 32'(line)});
      KindCoreReset: begin
        core_reset_request = length;
      end
      KindCoreResetAt: arm_timed_reset(word[47:16], length, line);
      KindSampleReset: begin
        rst_sample_n = 1'b0;
        sample_reset_left = length;
      end
      KindRegReset: reg_reset_request = length;
      KindStall: if (length > stall_request) stall_request = length;
      default: ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      fail("no +test=NAME given");
    end else begin
      split_cases();
    end
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_ready = 1'b1;
    end
    if ($value$plusargs("scan_mode=%d", scan_setting)) begin
      scan_mode = scan_setting != 0;
    end
    if (failures == 0) begin
      load_cases();
    end
    if (failures == 0) begin
      plan_run();
    end
    loaded = 1'b1;
    if (failures != 0) begin
      finish_run("the case could not be loaded");
    end
    case_ready = 1'b1;

    repeat (8) @(posedge clk_sample);
    #(SampleDrive);
    rst_sample_n = 1'b1;
    sample_released = 1'b1;
    wait (core_released && reg_released);
    repeat (LeadCycles) @(posedge clk_sample);
    stimulus_started = 1'b1;

    forever begin
      #(SampleDrive);
      if (sample_reset_left != 0) begin
        sample_reset_left--;
        if (sample_reset_left == 0) begin
          rst_sample_n = 1'b1;
        end
      end

      if (cycle < stim_count) begin
        in_data = stim[cycle][127:0];
        in_valid = stim[cycle][128];
        in_sym_start = stim[cycle][129];
      end else begin
        in_data = '0;
        in_valid = 1'b0;
        in_sym_start = 1'b0;
      end

      while (event_index < event_count && events[event_index][95:64] <= cycle) begin
        dispatch(events[event_index][95:0], event_index + 1);
        event_index++;
      end

      if (cycle >= last_activity + TailCycles && run_complete()) begin
        report_case();
        if (failures != 0 || case_index + 1 == case_names.size()) begin
          finish_run("");
        end else begin
          restart_case();
          continue;
        end
      end

      @(posedge clk_sample);
      sample_edge_time = $realtime;
      cycle++;
    end
  end

  // core side: resets, out_ready and the output port
  int unsigned core_reset_left = 0;
  int unsigned stall_left = 0;
  int unsigned random_low_left = 0;
  int unsigned random_tokens = 0;
  logic [31:0] random_state = 32'h1;

  bit cut_allowed [FrameDepth];
  int unsigned expect_index = 0;
  int unsigned frames_cut = 0;

  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  bit held_reset = 1'b1;
  logic [56:0] held_data = '0;
  int unsigned core_reset_edges = 0;

  longint unsigned frame_first_cycle = 0;
  int unsigned frame_run = 0;
  bit frame_ready_high = 1'b0;
  longint unsigned symbol_cycles = 0;
  longint unsigned ready_low_cycles = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string carrier_text(input logic [56:0] word);
    return $sformatf("carrier %0d i 0x%04h q 0x%04h weight 0x%04h", word[56:48], word[47:32], word[31:16],
                     word[15:0]);
  endfunction

  task automatic take_carrier(input logic [56:0] got);
    int unsigned frame;
    int unsigned next_start;
    logic [56:0] wanted;

    if (expect_index >= expect_count) begin
      mismatches++;
      fail($sformatf("run %s: extra %s after the %0d expected carriers", test_name, carrier_text(got),
                     expect_count));
      return;
    end

    frame = expect_index / Carriers;
    next_start = (frame + 1) * Carriers;
    wanted = expected[expect_index][56:0];
    if (got != wanted && cut_allowed[frame] && next_start < expect_count && got == expected[next_start][56:0]) begin
      $display("NOTE %0t ps: frame %0d cut after %0d carriers", $time, frame, expect_index % Carriers);
      frames_cut++;
      expect_index = next_start;
      frame = frame + 1;
      wanted = got;
    end

    if (got != wanted) begin
      mismatches++;
      fail($sformatf("run %s frame %0d carrier %0d (expect.hex line %0d): expected %s, got %s", test_name, frame,
                     expect_index % Carriers, expect_index + 1, carrier_text(wanted), carrier_text(got)));
    end
    expect_index++;

    if (got[56:48] == 9'd0) begin
      frame_first_cycle = core_cycle;
      frame_run = 0;
      frame_ready_high = 1'b1;
    end else begin
      frame_run++;
    end
    if (got[56:48] == 9'd511 && frame_run == Carriers - 1 && frame_ready_high
        && core_cycle - frame_first_cycle + 1 > symbol_cycles) begin
      symbol_cycles = core_cycle - frame_first_cycle + 1;
    end
  endtask

  task automatic watch_output();
    logic [56:0] data;
    bit reset_now;

    data = {out_carrier, out_i, out_q, out_weight};
    reset_now = !rst_core_n;
    core_reset_edges = reset_now ? core_reset_edges + 1 : 0;

    if ($isunknown({out_valid, data})) begin
      fail($sformatf("X or Z on the output port: valid %b %s", out_valid, carrier_text(data)));
    end
    if (core_reset_edges >= 3 && out_valid) begin
      fail("out_valid high while rst_core_n is low");
    end
    if (!out_ready) begin
      frame_ready_high = 1'b0;
      ready_low_cycles++;
    end

    if (!reset_now && !held_reset) begin
      if (held_valid && !held_ready && !out_valid) begin
        fail($sformatf("out_valid fell without a transfer of %s", carrier_text(held_data)));
      end
      if (held_valid && !held_ready && out_valid && data != held_data) begin
        fail($sformatf("output changed before its transfer: %s became %s", carrier_text(held_data),
                       carrier_text(data)));
      end
      if (held_valid && held_ready && out_valid) begin
        fail($sformatf("out_valid high in the cycle after the transfer of %s", carrier_text(held_data)));
      end
    end

    if (!reset_now && out_valid && out_ready) begin
      take_carrier(data);
    end

    held_valid = out_valid;
    held_ready = out_ready;
    held_reset = reset_now;
    held_data = data;
  endtask

  task automatic drive_ready();
    if (stall_request != 0) begin
      if (stall_request > StallBudget && expect_index / Carriers < FrameDepth) begin
        cut_allowed[expect_index / Carriers] = 1'b1;
      end
      if (stall_request > stall_left) begin
        stall_left = stall_request;
      end
      stall_request = 0;
    end

    if (random_ready && core_cycle % 100 == 0 && random_tokens < 8) begin
      random_tokens++;
    end

    if (stall_left != 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else if (random_low_left != 0) begin
      out_ready = 1'b0;
      random_low_left--;
    end else if (random_ready && random_tokens != 0 && next_random() % 16 == 0) begin
      random_low_left = 1 + next_random() % 3;
      if (random_low_left > random_tokens) begin
        random_low_left = random_tokens;
      end
      random_tokens -= random_low_left;
      out_ready = 1'b0;
      random_low_left--;
    end else begin
      out_ready = 1'b1;
    end
  endtask

  initial begin
    foreach (cut_allowed[index]) cut_allowed[index] = 1'b0;
    wait (loaded);
    random_state = seed == 0 ? 32'h1 : seed;

    repeat (16) @(posedge clk_core);
    #(CoreDrive);
    rst_core_n = 1'b1;
    core_released = 1'b1;

    forever begin
      @(posedge clk_core);
      core_edge_time = $realtime;
      core_cycle++;
      watch_output();
      #(CoreDrive);

      if (timed_reset_armed && core_cycle == timed_reset_cycle) begin
        timed_reset_armed = 1'b0;
        core_reset_request = timed_reset_length;
      end

      // a frame that is partly on the port when the core reset hits may end early
      if (core_reset_request != 0) begin
        rst_core_n = 1'b0;
        if ((expect_index % Carriers != 0 || out_valid) && expect_index / Carriers < FrameDepth) begin
          cut_allowed[expect_index / Carriers] = 1'b1;
        end
        core_reset_left = core_reset_request;
        core_reset_request = 0;
        frame_ready_high = 1'b0;
      end else if (core_reset_left != 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_core_n = 1'b1;
        end
      end

      drive_ready();
    end
  end

  // sample side: error reports
  int unsigned error_index = 0;
  logic [31:0] shown_report = '0;
  int unsigned sample_edges = 0;

  task automatic watch_reports();
    logic [31:0] report;

    report = {err_phase, err_timing};
    if ($isunknown(report)) begin
      fail($sformatf("X or Z on err_phase 0x%04h or err_timing 0x%04h", err_phase, err_timing));
      return;
    end
    if (report == shown_report) begin
      return;
    end
    shown_report = report;

    if (error_index >= error_count) begin
      mismatches++;
      fail($sformatf("run %s: extra error report phase 0x%04h timing 0x%04h after the %0d expected", test_name,
                     report[31:16], report[15:0], error_count));
      return;
    end
    if (errors[error_index][31:0] != report) begin
      mismatches++;
      fail($sformatf("run %s error report %0d at sample cycle %0d: expected phase 0x%04h timing 0x%04h, got phase 0x%04h timing 0x%04h",
                     test_name, error_index + 1, cycle, errors[error_index][31:16], errors[error_index][15:0],
                     report[31:16], report[15:0]));
    end
    error_index++;
  endtask

  initial begin
    forever begin
      @(posedge clk_sample);
      if (!sample_released) begin
        sample_edges = 0;
      end else begin
        sample_edges++;
        if (sample_edges > 2) begin
          watch_reports();
        end
      end
    end
  end

  // register side: four-phase requester
  typedef enum logic [1:0] {
    Idle,
    WaitAck,
    WaitRelease
  } requester_t;

  requester_t requester = Idle;
  access_t access = '0;
  int unsigned ack_wait = 0;
  int unsigned reg_reset_left = 0;
  int unsigned reg_reset_edges = 0;
  int unsigned accesses_done = 0;
  int unsigned accesses_dropped = 0;
  bit held_ack = 1'b0;

  task automatic start_access();
    if (access_queue.size() == 0) begin
      return;
    end
    access = access_queue.pop_front();
    reg_addr = access.address;
    reg_we = access.kind == KindWrite;
    reg_wdata = access.kind == KindWrite ? access.data : ~access.data;
    reg_req = 1'b1;
    ack_wait = 0;
    requester = WaitAck;
  endtask

  task automatic finish_access(input logic [31:0] read_data);
    case (access.kind)
      KindRead: if (read_data != access.data) begin
        mismatches++;
        fail($sformatf("run %s register read of 0x%02h (events.hex line %0d): expected 0x%08h, got 0x%08h",
                       test_name, access.address, access.line, access.data, read_data));
      end
      KindWrite: if (read_data != '0) begin
        fail($sformatf("reg_rdata 0x%08h, not 0, with the ack of the write to 0x%02h (events.hex line %0d)",
                       read_data, access.address, access.line));
      end
      default: ;
    endcase
    accesses_done++;
  endtask

  task automatic watch_registers(input logic ack, input logic [31:0] read_data, input logic request);
    reg_reset_edges = !rst_reg_n ? reg_reset_edges + 1 : 0;
    if ($isunknown({reg_ack, reg_rdata})) begin
      fail($sformatf("X or Z on reg_ack %b or reg_rdata 0x%08h", reg_ack, reg_rdata));
    end
    if (ack && !held_ack && !request) begin
      fail("reg_ack rose without reg_req");
    end
    if (!ack && held_ack && request) begin
      fail("reg_ack fell while reg_req was still high");
    end
    if (reg_reset_edges >= 3 && ack) begin
      fail("reg_ack high while rst_reg_n is low");
    end
    held_ack = ack;
  endtask

  initial begin
    logic ack;
    logic request;
    logic [31:0] read_data;

    wait (loaded);
    repeat (4) @(posedge clk_reg);
    #(RegDrive);
    rst_reg_n = 1'b1;
    reg_released = 1'b1;

    forever begin
      @(posedge clk_reg);
      ack = reg_ack;
      read_data = reg_rdata;
      request = reg_req;
      watch_registers(ack, read_data, request);
      #(RegDrive);

      if (reg_reset_request != 0) begin
        rst_reg_n = 1'b0;
        if (requester != Idle) begin
          accesses_dropped++;
          $display("NOTE %0t ps: register reset drops the access of events.hex line %0d", $time, access.line);
        end
        reg_req = 1'b0;
        requester = Idle;
        reg_reset_left = reg_reset_request;
        reg_reset_request = 0;
      end else if (reg_reset_left != 0) begin
        reg_reset_left--;
        if (reg_reset_left == 0) begin
          rst_reg_n = 1'b1;
        end
      end

      if (rst_reg_n) begin
        case (requester)
          Idle: start_access();
          WaitAck: begin
            if (ack) begin
              finish_access(read_data);
              reg_req = 1'b0;
              requester = WaitRelease;
            end else if (++ack_wait > AckTimeout) begin
              fail($sformatf("no reg_ack within %0d clk_reg cycles for events.hex line %0d", AckTimeout,
                             access.line));
              reg_req = 1'b0;
              requester = WaitRelease;
            end
          end
          WaitRelease: begin
            if (!ack) begin
              requester = Idle;
              start_access();
            end
          end
          default: requester = Idle;
        endcase
      end
    end
  end

  // scan outputs
  initial begin
    wait (core_released && sample_released && reg_released);
    forever begin
      @(posedge clk_reg);
      if ($isunknown(scan_out)) begin
        fail($sformatf("X or Z on scan_out %b", scan_out));
      end
    end
  end

  // The next case starts from its cycle 0 as after power-up. Its files are read while every domain
  // is in reset, and the domains are released in the order and after the edges of power-up.
  task automatic restart_case();
    $display("NOTE %0t ps: case %s done, all resets low for case %s", $time, test_name, case_names[case_index + 1]);
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n = 1'b0;
    core_released = 1'b0;
    sample_released = 1'b0;
    reg_released = 1'b0;
    stimulus_started = 1'b0;
    case_ready = 1'b0;
    repeat (RestartCycles) @(posedge clk_sample);

    case_index++;
    test_name = case_names[case_index];
    clear_case();
    load_cases();
    if (failures == 0) begin
      plan_run();
    end
    if (failures != 0) begin
      finish_run("the case could not be loaded");
      return;
    end
    case_ready = 1'b1;

    fork
      begin
        repeat (8) @(posedge clk_sample);
        #(SampleDrive);
        rst_sample_n = 1'b1;
        sample_released = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_core);
        #(CoreDrive);
        core_cycle = 0;
        rst_core_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(RegDrive);
        rst_reg_n = 1'b1;
        reg_released = 1'b1;
      end
    join
    repeat (LeadCycles) @(posedge clk_sample);
    sample_edge_time = $realtime;
    cycle = 0;
    stimulus_started = 1'b1;
  endtask

  // checking state of the finished case
  task automatic clear_case();
    event_index = 0;
    access_queue.delete();
    core_reset_request = 0;
    reg_reset_request = 0;
    stall_request = 0;
    sample_reset_left = 0;
    timed_reset_armed = 1'b0;

    foreach (cut_allowed[index]) cut_allowed[index] = 1'b0;
    expect_index = 0;
    frames_cut = 0;
    frame_run = 0;
    frame_ready_high = 1'b0;
    ready_low_cycles = 0;
    stall_left = 0;
    random_low_left = 0;
    random_tokens = 0;
    random_state = seed == 0 ? 32'h1 : seed;

    error_index = 0;
    shown_report = '0;
    accesses_done = 0;
    accesses_dropped = 0;
    mismatches = 0;
    case_reported = 1'b0;
  endtask

  // end of run
  function automatic bit run_complete();
    return event_index == event_count && access_queue.size() == 0 && requester == Idle && reg_reset_left == 0
        && !timed_reset_armed && core_reset_left == 0 && sample_reset_left == 0 && stall_left == 0 && expect_done()
        && reports_done();
  endfunction

  function automatic bit expect_done();
    return expect_index == expect_count
        || (expect_index % Carriers != 0 && expect_index / Carriers + 1 == expect_count / Carriers
            && cut_allowed[expect_index / Carriers]);
  endfunction

  function automatic bit reports_done();
    return error_index == error_count;
  endfunction

  task automatic report_case();
    if (case_reported) begin
      return;
    end
    case_reported = 1'b1;

    if (case_ready) begin
      if (!expect_done()) begin
        mismatches++;
        fail($sformatf("run %s: %0d of %0d expected carriers seen, the next is frame %0d carrier %0d", test_name,
                       expect_index, expect_count, expect_index / Carriers, expect_index % Carriers), 1'b1);
      end
      if (!reports_done()) begin
        mismatches++;
        fail($sformatf("run %s: %0d of %0d expected error reports seen", test_name, error_index, error_count), 1'b1);
      end
      if (event_index != event_count || access_queue.size() != 0 || requester != Idle) begin
        fail($sformatf("run %s: %0d of %0d events started, %0d register accesses left", test_name, event_index,
                       event_count, access_queue.size() + (requester != Idle)), 1'b1);
      end
      $display("run %s: %0d carriers, %0d frames cut, %0d error reports, %0d register accesses, %0d dropped by reset",
               test_name, expect_index, frames_cut, error_index, accesses_done, accesses_dropped);
      $display("run %s: %0d core cycles, out_ready low in %0d", test_name, core_cycle, ready_low_cycles);
    end
  endtask

  task automatic finish_run(input string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;

    if (reason != "") begin
      fail(reason, 1'b1);
    end
    report_case();

    if (failures != 0 && case_names.size() > 1) begin
      $display("ERROR case %s failed, case %0d of %0d in the run", test_name, case_index + 1, case_names.size());
    end
    if (failures > ReportLimit) begin
      $display("ERROR %0d failures in all, %0d of them data mismatches, the first %0d shown", failures, mismatches,
               ReportLimit);
    end else if (failures != 0) begin
      $display("ERROR %0d failures, %0d of them data mismatches", failures, mismatches);
    end
    if (symbol_cycles != 0) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int unsigned watched;

    wait (loaded);
    forever begin
      wait (stimulus_started);
      watched = case_index;
      fork
        begin
          #(watchdog_cycles * SamplePeriod);
          finish_run($sformatf("watchdog: run %s not complete %0d sample cycles after the stimulus began", test_name,
                               watchdog_cycles));
        end
        wait (case_index != watched);
      join_any
      disable fork;
    end
  end

endmodule
