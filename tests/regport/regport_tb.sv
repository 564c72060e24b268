`timescale 1ns / 1ps

module regport_tb;

  localparam real SAMPLE_PERIOD = 4.069;
  localparam real REG_PERIOD = 10.0;
  localparam real DRIVE = 0.1;
  localparam int ACCESSES = 48;
  localparam int ACK_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 10;
  localparam int CORE_RESET_CYCLES = 96;
  localparam int CUT_OFFSETS = 3;
  localparam real CUT_OFFSET_NS [CUT_OFFSETS] = '{0.2, 0.6, 1.0};
  localparam logic [9:0] CUT_VALUE = 10'h15A;
  localparam real WINDOW_RESET_NS = 200.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCALE = 8'h01;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h03;
  localparam logic [31:0] IDENTIFIER = 32'h4445_4D44;
  localparam logic [9:0] SCALE_VALUE = 10'h0A5;
  localparam logic [9:0] WEIGHT_VALUE = 10'h02A;
  localparam logic [9:0] WEIGHT_AGAIN = 10'h015;
  localparam logic [31:0] SCALE_RESET = 32'h0000_001F;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0010;
  // the core reset falls this long after the clk_reg edge at which reg_req rises, after the core has
  // performed the access and before its acknowledge has crossed back (reg_ack rises 50 ns after
  // that edge)
  localparam int WINDOW_OFFSETS = 6;
  localparam real WINDOW_OFFSET_NS [WINDOW_OFFSETS] = '{41.0, 43.0, 45.0, 47.0, 49.0, 49.9};
  localparam logic [9:0] WINDOW_VALUE [WINDOW_OFFSETS] =
    '{10'h0C3, 10'h13C, 10'h055, 10'h1AA, 10'h066, 10'h199};

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sample_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // ports
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic reg_we = 1'b0;
  logic reg_req = 1'b0;
  wire reg_ack;

  demod dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .in_data      (128'd0),
    .in_valid     (1'b0),
    .in_sym_start (1'b0),
    .err_phase    (),
    .err_timing   (),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .out_i        (),
    .out_q        (),
    .out_weight   (),
    .out_carrier  (),
    .out_valid    (),
    .out_ready    (1'b1),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_we       (reg_we),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     ()
  );

  int failures = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures != 0) begin
      $display("ERROR %0d failures", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks, with unrelated phases
  function automatic real high_time(input real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real period;
    real high;
    period = 0.943;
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

  // reg_rdata after every clk_reg edge, from the first edge of the power-up reset on
  logic [31:0] access_result = '0;
  bit access_open = 1'b0;
  logic [31:0] held_data = '0;
  bit checking = 1'b0;
  bit ack_before = 1'b0;
  int completed = 0;

  initial begin
    bit reset_at_edge;
    bit core_reset_at_edge;
    forever begin
      @(posedge clk_reg);
      reset_at_edge = !rst_reg_n;
      core_reset_at_edge = !rst_core_n;
      #(DRIVE);

      if (reset_at_edge) begin
        checking = 1'b1;
      end

      if (checking) begin
        if (reset_at_edge) begin
          // A register reset drops the pending access, so a reg_ack after it with no new request fails.
          held_data = '0;
          access_open = 1'b0;
          if (reg_rdata !== held_data) begin
            fail($sformatf("reg_rdata 0x%08h at an edge with rst_reg_n low, expected 0", reg_rdata));
          end
          if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b at an edge with rst_reg_n low, expected 0", reg_ack));
          end
        end else if (reg_ack === 1'b1 && !ack_before) begin
          if (!access_open) begin
            fail("reg_ack rose with no access pending");
          end
          if (core_reset_at_edge) begin
            fail("reg_ack rose during a core reset");
          end
          held_data = access_result;
          access_open = 1'b0;
          completed++;
          if (reg_rdata !== held_data) begin
            fail($sformatf("reg_rdata 0x%08h with the rise of reg_ack, expected 0x%08h", reg_rdata, held_data));
          end
        end else if (reg_ack === 1'b1) begin
          if (reg_rdata !== held_data) begin
            fail($sformatf("reg_rdata changed to 0x%08h outside the rise of reg_ack, expected 0x%08h held",
                           reg_rdata, held_data));
          end
        end else begin
          held_data = '0;
          if (reg_rdata !== held_data && ack_before) begin
            fail($sformatf("reg_rdata 0x%08h while reg_ack is low (at its fall), expected 0", reg_rdata));
          end else if (reg_rdata !== held_data) begin
            fail($sformatf("reg_rdata 0x%08h while reg_ack is low, expected 0", reg_rdata));
          end
        end
        if ($isunknown(reg_ack)) begin
          fail("X or Z on reg_ack");
        end
      end
      ack_before = reg_ack === 1'b1;
    end
  end

  // four-phase access, from request to the fall of reg_ack
  task automatic start_access(input logic [7:0] address, input bit write, input logic [9:0] data,
                              input logic [31:0] result);
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? {22'd0, data} : '1;
    access_result = result;
    access_open = 1'b1;
    reg_req = 1'b1;
  endtask

  task automatic await_ack(input logic [7:0] address);
    int waited;

    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE);
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for the access to 0x%02h", ACK_TIMEOUT, address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
  endtask

  task automatic await_release(input logic [7:0] address);
    int waited;

    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE);
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d clk_reg cycles after the request to 0x%02h fell", ACK_TIMEOUT,
                       address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic finish_access(input logic [7:0] address);
    await_ack(address);
    reg_req = 1'b0;
    await_release(address);
  endtask

  task automatic access(input logic [7:0] address, input bit write, input logic [9:0] data,
                        input logic [31:0] result);
    @(posedge clk_reg);
    #(DRIVE);
    start_access(address, write, data, result);
    finish_access(address);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [9:0] data);
    access(address, 1'b1, data, '0);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    access(address, 1'b0, '0, expected);
  endtask

  // back to back, with the request raised in the cycle in which reg_ack is first seen low
  task automatic write_next(input logic [7:0] address, input logic [9:0] data);
    start_access(address, 1'b1, data, '0);
    finish_access(address);
  endtask

  task automatic read_next(input logic [7:0] address, input logic [31:0] expected);
    start_access(address, 1'b0, '0, expected);
    finish_access(address);
  endtask

  // reset pulses, each released just after an edge of its own clock
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_sample_reset();
    @(posedge clk_sample);
    #(DRIVE);
    rst_sample_n = 1'b0;
    repeat (8) @(posedge clk_sample);
    #(DRIVE);
    rst_sample_n = 1'b1;
  endtask

  // A reset pulse that overlaps an access is driven from a separate process, which starts when its
  // flag is set and clears the flag when done. The main sequence holds no fork, because the coverage
  // build splits that block into several functions and loses the join state of the fork.
  bit core_reset_running = 1'b0;
  bit sample_reset_running = 1'b0;

  initial forever begin
    wait (core_reset_running);
    pulse_core_reset();
    core_reset_running = 1'b0;
  end

  initial forever begin
    wait (sample_reset_running);
    pulse_sample_reset();
    sample_reset_running = 1'b0;
  end

  // A core reset that falls a set time after the request, from a process of its own as above. It
  // notes reg_ack as the pin falls, and clears its flag once the pin has risen again.
  bit window_reset_running = 1'b0;
  real window_reset_delay = 0.0;
  logic ack_at_window_reset = 1'b0;

  initial forever begin
    wait (window_reset_running);
    #(window_reset_delay);
    ack_at_window_reset = reg_ack;
    rst_core_n = 1'b0;
    #(WINDOW_RESET_NS);
    rst_core_n = 1'b1;
    window_reset_running = 1'b0;
  end

  // An access to SCALE with the core reset falling OFFSET ns after the edge at which reg_req rises.
  // reg_ack must stay low until the pin has risen again, and the access then completes on the reset
  // values: a write takes effect after the reset, and a read returns the reset value.
  task automatic access_in_window(input bit write, input logic [9:0] data, input logic [31:0] result,
                                  input real offset);
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_SCALE, write, data, result);
    window_reset_delay = offset - DRIVE;
    window_reset_running = 1'b1;
    await_ack(ADDRESS_SCALE);
    if (ack_at_window_reset !== 1'b0) begin
      fail($sformatf("reg_ack was %b when the core reset fell %0.1f ns after the request: the case missed its window",
                     ack_at_window_reset, offset));
    end
    if (window_reset_running) begin
      fail($sformatf("reg_ack rose before the end of the core reset that fell %0.1f ns into the %s",
                     offset, write ? "write" : "read"));
    end
    reg_req = 1'b0;
    await_release(ADDRESS_SCALE);
    wait (!window_reset_running);
  endtask

  // The requester is reset along with the port, so reg_req falls with rst_reg_n.
  task automatic pulse_register_reset();
    reg_req = 1'b0;
    rst_reg_n = 1'b0;
    idle(3);
    #(DRIVE);
    rst_reg_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #20us;
    fail("watchdog: the run did not finish within 20 us");
    finish_run();
  end

  initial begin
    // The resets fall just after time 0, so that the synchronizers clear from any starting state
    // before the first clock edge.
    #0.01;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk_core);
        #(DRIVE);
        rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_sample);
        #(DRIVE);
        rst_sample_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        #(DRIVE);
        rst_reg_n = 1'b1;
      end
    join
    idle(6);

    // writes read 0, and each read differs from the access before it
    write_register(ADDRESS_SCALE, SCALE_VALUE);
    idle(3);
    read_register(ADDRESS_ID, IDENTIFIER);
    idle(3);
    write_register(ADDRESS_WEIGHT, WEIGHT_VALUE);
    read_register(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
    read_register(ADDRESS_WEIGHT, {22'd0, WEIGHT_VALUE});
    idle(3);
    read_register(ADDRESS_ID, IDENTIFIER);
    idle(3);

    // core reset alone
    @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    idle(3);
    write_register(ADDRESS_WEIGHT, WEIGHT_AGAIN);
    read_register(ADDRESS_SCALE, SCALE_RESET);
    idle(3);

    // register reset alone, then a read of a value that the core kept
    @(posedge clk_reg);
    #(DRIVE);
    rst_reg_n = 1'b0;
    idle(3);
    #(DRIVE);
    rst_reg_n = 1'b1;
    idle(6);
    read_register(ADDRESS_WEIGHT, {22'd0, WEIGHT_AGAIN});
    idle(3);

    // back to back
    write_register(ADDRESS_SCALE, SCALE_VALUE);
    read_next(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
    read_next(ADDRESS_ID, IDENTIFIER);
    write_next(ADDRESS_WEIGHT, WEIGHT_VALUE);
    read_next(ADDRESS_WEIGHT, {22'd0, WEIGHT_VALUE});
    idle(3);

    // Assert the core reset before the request reaches the core, so the read is pending all through
    // the reset and must complete on the reset value.
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_SCALE, 1'b0, '0, SCALE_RESET);
    pulse_core_reset();
    finish_access(ADDRESS_SCALE);
    idle(3);

    // core reset alone, then a read in the first clk_reg cycle after it
    write_register(ADDRESS_WEIGHT, WEIGHT_VALUE);
    idle(3);
    pulse_core_reset();
    read_register(ADDRESS_WEIGHT, WEIGHT_RESET);
    idle(3);

    // core reset while reg_ack is high
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_ID, 1'b0, '0, IDENTIFIER);
    await_ack(ADDRESS_ID);
    reg_req = 1'b0;
    core_reset_running = 1'b1;
    await_release(ADDRESS_ID);
    wait (!core_reset_running);
    read_register(ADDRESS_SCALE, SCALE_RESET);
    idle(3);

    // register reset while a read is pending, then an access in the first clk_reg cycle after it
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_ID, 1'b0, '0, IDENTIFIER);
    @(posedge clk_reg);
    #(DRIVE);
    pulse_register_reset();
    write_register(ADDRESS_SCALE, SCALE_VALUE);
    read_next(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
    idle(3);

    // register reset while reg_ack is high, then an access in the first clk_reg cycle after it
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_SCALE, 1'b0, '0, {22'd0, SCALE_VALUE});
    await_ack(ADDRESS_SCALE);
    pulse_register_reset();
    read_register(ADDRESS_ID, IDENTIFIER);
    idle(3);

    // sample reset in the middle of a read
    @(posedge clk_reg);
    #(DRIVE);
    start_access(ADDRESS_WEIGHT, 1'b0, '0, WEIGHT_RESET);
    sample_reset_running = 1'b1;
    finish_access(ADDRESS_WEIGHT);
    wait (!sample_reset_running);
    idle(3);

    // sample reset alone, then an access in the first clk_reg cycle after it
    pulse_sample_reset();
    write_register(ADDRESS_WEIGHT, WEIGHT_AGAIN);
    read_next(ADDRESS_WEIGHT, {22'd0, WEIGHT_AGAIN});
    idle(3);

    // core reset after the core has performed a write and before reg_ack rises, at several points
    // of that window: the write is acknowledged only after the reset and then takes effect
    for (int window = 0; window < WINDOW_OFFSETS; window++) begin
      access_in_window(1'b1, WINDOW_VALUE[window], '0, WINDOW_OFFSET_NS[window]);
      idle(3);
      read_register(ADDRESS_SCALE, {22'd0, WINDOW_VALUE[window]});
      idle(3);
    end

    // A register reset that falls just after the request has risen at the port, before the core can
    // have performed the write: the access is dropped, so SCALE keeps its value.
    for (int cut = 0; cut < CUT_OFFSETS; cut++) begin
      write_register(ADDRESS_SCALE, SCALE_VALUE);
      idle(3);
      @(posedge clk_reg);
      #(DRIVE);
      start_access(ADDRESS_SCALE, 1'b1, CUT_VALUE, '0);
      repeat (2) @(posedge clk_reg);
      #(CUT_OFFSET_NS[cut]);
      pulse_register_reset();
      idle(3);
      read_register(ADDRESS_SCALE, {22'd0, SCALE_VALUE});
      idle(3);
    end

    // the same for a read, which returns the reset value
    for (int window = 0; window < 2; window++) begin
      write_register(ADDRESS_SCALE, SCALE_VALUE);
      idle(3);
      access_in_window(1'b0, '0, SCALE_RESET, WINDOW_OFFSET_NS[window == 0 ? 0 : WINDOW_OFFSETS - 1]);
      idle(3);
    end

    if (completed != ACCESSES) begin
      fail($sformatf("%0d accesses completed, expected %0d", completed, ACCESSES));
    end
    $display("%0d accesses completed", completed);
    finish_run();
  end

endmodule
