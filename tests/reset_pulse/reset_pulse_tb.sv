`timescale 1ns / 1ps

module reset_pulse_tb;

  localparam real SAMPLE_PERIOD = 4.069;
  localparam real REG_PERIOD = 10.0;
  localparam real DRIVE = 0.1;
  localparam int SYMBOL_CYCLES = 576;
  localparam int LEAD_SYMBOLS = 1;
  // A late pulse falls in the symbol after the one in which the block offered carriers again. The
  // stimulus is driven again and again until a whole frame has come out after the last pulse, or
  // MAX_PASSES times.
  localparam int MAX_PASSES = 6;
  localparam int FRAME_CARRIERS = 512;
  localparam int TAIL_CYCLES = 1200;
  localparam int PULSE_MIN_PS = 200;
  localparam int PULSE_MAX_PS = 500;
  localparam int REPORT_PROBES = 3;
  localparam real REPORT_LEAD = 0.3;
  localparam real REPORT_WIDTH = 0.2;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sample_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // sample port
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sym_start = 1'b0;

  wire [15:0] err_phase;
  wire [15:0] err_timing;
  wire [8:0] out_carrier;
  wire out_valid;
  wire reg_ack;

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
    .out_i        (),
    .out_q        (),
    .out_weight   (),
    .out_carrier  (out_carrier),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (),
    .reg_we       (1'b0),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     ()
  );

  int failures = 0;
  int seed = 1;
  int pulses = 4;
  int late = 2;
  string report_reset = "";
  int reports_cut = 0;
  int symbol_limit = 0;
  bit seeded = 1'b0;
  real period = 0.833;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // clocks, with unrelated phases
  function automatic real high_time(input real clock_period);
    return $floor(clock_period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period));
    high = high_time(period);
    #0.137;
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(period - high);
    end
  end

  initial begin
    real high;
    high = high_time(SAMPLE_PERIOD);
    #1.013;
    forever begin
      clk_sample = 1'b1;
      #(high);
      clk_sample = 1'b0;
      #(SAMPLE_PERIOD - high);
    end
  end

  initial begin
    real high;
    high = high_time(REG_PERIOD);
    #2.71;
    forever begin
      clk_reg = 1'b1;
      #(high);
      clk_reg = 1'b0;
      #(REG_PERIOD - high);
    end
  end

  // symbols of the traffic, counted by in_sym_start, and carriers: in all, in this symbol and the
  // one before, since the last pulse and after the last pulse
  int symbol = -1;
  int carriers = 0;
  int carriers_in_symbol = 0;
  int carriers_symbol_before = 0;
  int carriers_after = 0;
  int carriers_since_pulse = 0;
  int pulses_done = 0;
  int symbol_seen = -1;

  always @(posedge clk_core) begin
    if (symbol != symbol_seen) begin
      symbol_seen = symbol;
      carriers_symbol_before = carriers_in_symbol;
      carriers_in_symbol = 0;
    end
    if (out_valid === 1'b1) begin
      if (carriers_since_pulse == 0 && pulses_done != 0) begin
        $display("carriers again in symbol %0d, after pulse %0d", symbol, pulses_done - 1);
      end
      carriers_since_pulse++;
      carriers++;
      carriers_in_symbol++;
      if (pulses_done == pulses + late) begin
        carriers_after++;
      end
    end
  end

  // traffic: the stored workload of the test cases, whose symbols have the minimum prefix of 64
  // samples with in_valid low before 512 with in_valid high, in_sym_start with the first
  localparam int STIM_LIMIT = 65536;
  logic [135:0] stim [STIM_LIMIT];
  int stim_count = 0;

  task automatic load_stimulus();
    string path;
    path = "tests/cases/workload/stim.hex";
    void'($value$plusargs("stim=%s", path));
    for (int i = 0; i < STIM_LIMIT; i++) begin
      stim[i] = 'x;
    end
    $readmemh(path, stim);
    while (stim_count < STIM_LIMIT && !$isunknown(stim[stim_count])) begin
      stim_count++;
    end
    if (stim_count == 0) begin
      fail($sformatf("no stimulus read from %s", path));
    end
  endtask

  task automatic drive_stimulus();
    for (int cycle = 0; cycle < MAX_PASSES * stim_count; cycle++) begin
      if (pulses_done == pulses + late && carriers_after >= FRAME_CARRIERS
          && (report_reset == "" || reports_cut >= REPORT_PROBES)) begin
        break;
      end
      if (symbol_limit != 0 && symbol + 1 >= symbol_limit && stim[cycle % stim_count][129]) begin
        break;
      end
      @(posedge clk_sample);
      #(DRIVE);
      in_data = stim[cycle % stim_count][127:0];
      in_valid = stim[cycle % stim_count][128];
      in_sym_start = stim[cycle % stim_count][129];
      if (in_sym_start) begin
        symbol++;
      end
    end
    @(posedge clk_sample);
    #(DRIVE);
    in_data = '0;
    in_valid = 1'b0;
    in_sym_start = 1'b0;
  endtask

  // pulses, each at a random point of its symbol
  initial begin
    int at_ps;
    int width_ps;
    int offered;
    int resumed;
    // seeded here, since each process draws from a generator of its own
    wait (seeded);
    void'($urandom(seed));
    for (int pulse = 0; pulse < pulses + late; pulse++) begin
      if (pulse < pulses) begin
        wait (symbol == LEAD_SYMBOLS + pulse);
      end else begin
        wait (carriers_since_pulse != 0);
        resumed = symbol;
        wait (symbol != resumed);
      end
      at_ps = $urandom_range(0, int'(SYMBOL_CYCLES * SAMPLE_PERIOD * 1000.0) - 1);
      width_ps = $urandom_range(PULSE_MIN_PS, PULSE_MAX_PS);
      #(at_ps * 1ps);
      offered = carriers_symbol_before + carriers_in_symbol;
      rst_core_n = 1'b0;
      #(width_ps * 1ps);
      rst_core_n = 1'b1;
      pulses_done++;
      carriers_since_pulse = 0;
      $display("pulse %0d in symbol %0d: rst_core_n low for %0d ps from %0t ps, in_valid %b, %0d carriers %s",
               pulse, symbol, width_ps, $realtime - width_ps * 1ps, in_valid, offered,
               "in this symbol and the one before");
      if (pulse >= pulses && offered == 0) begin
        fail($sformatf("late pulse %0d fell while the block offered no carrier", pulse));
      end
    end
  end

  // Error reports cut by a reset: with +report_reset=core or sample, each time a report has reached
  // the sample side's synchronizer and waits for the next clk_sample edge, that reset pin falls
  // for 200 ps, 300 ps before the edge. err_phase and err_timing must not take the report at that
  // edge, since the interface document (Resets) drops a report that has not reached them when the
  // core reset begins, and shows no update that falls during a sample reset.

  initial begin
    logic [31:0] shown;
    logic [31:0] held;
    wait (seeded);
    if (report_reset == "core" || report_reset == "sample") begin
      while (reports_cut < REPORT_PROBES) begin
        @(posedge clk_sample);
        #(DRIVE);
        if (dut.u_errors.request_seen === 1'b1 && dut.u_errors.acknowledge === 1'b0
            && dut.u_errors.sample_run === 1'b1 && rst_core_n === 1'b1 && rst_sample_n === 1'b1) begin
          shown = {err_phase, err_timing};
          held = {dut.u_errors.held_phase, dut.u_errors.held_timing};
          #(SAMPLE_PERIOD - DRIVE - REPORT_LEAD);
          if (report_reset == "core") begin
            rst_core_n = 1'b0;
          end else begin
            rst_sample_n = 1'b0;
          end
          #(REPORT_WIDTH);
          rst_core_n = 1'b1;
          rst_sample_n = 1'b1;
          @(posedge clk_sample);
          #(DRIVE);
          reports_cut++;
          $display("report %0d cut by a %s reset: err 0x%08h before the edge, 0x%08h after it, report 0x%08h",
                   reports_cut, report_reset, shown, {err_phase, err_timing}, held);
          if ({err_phase, err_timing} === held && held !== shown) begin
            fail($sformatf("err_phase and err_timing took report 0x%08h at the first clk_sample edge after the %s reset began",
                           held, report_reset));
          end
        end
      end
    end else if (report_reset != "") begin
      fail($sformatf("+report_reset=%s names neither core nor sample", report_reset));
    end
  end

  // watchdog
  initial begin
    #1ms;
    fail("watchdog: the run did not finish within 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("report_reset=%s", report_reset));
    void'($value$plusargs("symbols=%d", symbol_limit));
    seeded = 1'b1;
    load_stimulus();

    // The resets fall just after time 0, so that the synchronizers clear from any starting state
    // before the first clock edge.
    #0.01;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    @(posedge clk_sample);
    #(DRIVE);
    rst_sample_n = 1'b1;
    @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_sample);

    drive_stimulus();
    repeat (TAIL_CYCLES) @(posedge clk_sample);

    $display("period %0.3f ns, seed %0d: %0d pulses, %0d carriers, %0d after the last pulse", period, seed,
             pulses_done, carriers, carriers_after);
    if (pulses_done != pulses + late) begin
      fail($sformatf("%0d pulses given, expected %0d", pulses_done, pulses + late));
    end
    if (report_reset != "" && reports_cut < REPORT_PROBES) begin
      fail($sformatf("%0d error reports cut by a %s reset, expected %0d", reports_cut, report_reset, REPORT_PROBES));
    end
    if (carriers_after < FRAME_CARRIERS) begin
      fail($sformatf("%0d carriers after the last pulse, fewer than a frame", carriers_after));
    end
    if ($isunknown(reg_ack) || $isunknown(out_valid)) begin
      fail("X on reg_ack or out_valid at the end");
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
