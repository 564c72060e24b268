module error_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        report_valid,
  input  logic [15:0] report_phase,
  input  logic [15:0] report_timing,

  input  logic        clk_sample,
  input  logic        sample_rst_n,
  input  logic        core_rst_sample_n,
  output logic [15:0] err_phase,
  output logic [15:0] err_timing
);

  // sample side run flag, registered so that the crossing leaves reset cleanly
  logic sample_run;

  always_ff @(posedge clk_sample) begin
    sample_run <= sample_rst_n & core_rst_sample_n;
  end

  // core side
  logic        sample_up;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        request;
  logic        pending;
  logic        launch;
  logic [15:0] latest_phase;
  logic [15:0] latest_timing;
  logic [15:0] held_phase;
  logic [15:0] held_timing;

  sync_bit u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sample_run),
    .q(sample_up)
  );

  sync_bit u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign launch = pending & !request & !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || !sample_up) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      if (report_valid) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
    end
  end

  logic latest_clk;
  logic held_clk;

  clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_phase <= report_phase;
    latest_timing <= report_timing;
  end

  // held stable while the request crosses
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_phase <= latest_phase;
    held_timing <= latest_timing;
  end

  // sample side
  logic request_seen;
  logic take;

  sync_bit u_request_sync (
    .clk(clk_sample),
    .rst_n(sample_rst_n),
    .d(request),
    .q(request_seen)
  );

  // sample_run falls one clk_sample edge after either reset begins, so the resets themselves stop a
  // report at that edge, and a report on its way is dropped
  assign take = request_seen & !acknowledge & sample_rst_n & core_rst_sample_n;

  always_ff @(posedge clk_sample) begin
    if (!sample_run) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // sample_run is the reset of both domains as these flops see it
  logic report_clk;

  clock_gate u_report_gate (
    .clk         (clk_sample),
    .enable      (!sample_run || take),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!sample_run) begin
      err_phase <= 16'd0;
      err_timing <= 16'd0;
    end else begin
      err_phase <= held_phase;
      err_timing <= held_timing;
    end
  end

endmodule
