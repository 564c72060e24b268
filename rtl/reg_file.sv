module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // level crossing from the register port
  input  logic        port_rst_n,
  input  logic        port_run,
  input  logic        request,
  input  logic [7:0]  access_address,
  input  logic        access_write,
  input  logic [9:0]  access_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // status events and live values
  input  logic        early_start,
  input  logic        short_period,
  input  logic        sample_cut,
  input  logic        overrun,
  input  logic        realigned,
  input  logic        warm,
  input  logic        output_frame,
  input  logic [7:0]  live_symbol,
  input  logic [1:0]  live_phase,
  input  logic [23:0] theta,
  input  logic [23:0] tau,
  input  logic [23:0] omega_theta,
  input  logic [23:0] omega_tau,
  input  logic [3:0]  active_mask,

  // frame fields
  output logic [8:0]  field_scale,
  output logic [9:0]  field_loop,
  output logic [5:0]  field_weight,
  output logic [3:0]  field_enable
);

  localparam logic [31:0] IDENTIFIER = 32'h4445_4D44;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCALE = 8'h01;
  localparam logic [7:0] ADDRESS_LOOP = 8'h02;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_THETA = 8'h06;
  localparam logic [7:0] ADDRESS_TAU = 8'h07;
  localparam logic [7:0] ADDRESS_OMEGA_THETA = 8'h08;
  localparam logic [7:0] ADDRESS_OMEGA_TAU = 8'h09;
  localparam logic [7:0] ADDRESS_BRANCH = 8'h0A;

  // crossing
  logic request_seen;
  logic port_up;
  logic perform;

  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  sync_bit u_port_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_run),
    .q(port_up)
  );

  // The register reset stops an access at once, while request and port_run still take a clk_reg
  // edge and the synchronizer to fall.
  assign perform = request_seen & port_up & !acknowledge & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_up) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // registers
  logic       write_strobe;
  logic [2:0] theta_gain;
  logic [2:0] tau_gain;
  logic       phase_enable;
  logic       timing_enable;
  logic [4:0] status;
  logic [4:0] status_clear;
  logic [15:0] output_count;

  assign write_strobe = perform & access_write;
  assign status_clear = (write_strobe && access_address == ADDRESS_STATUS) ? access_data[4:0] : 5'd0;

  // The address word is held from the request on and settles long before the synchronized
  // request starts a write, so its decode adds no depth to these enables in the core domain.
  logic scale_clk;
  logic loop_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((write_strobe && access_address == ADDRESS_SCALE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      field_scale <= 9'h01F;
    end else begin
      field_scale <= access_data[8:0];
    end
  end

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((write_strobe && access_address == ADDRESS_LOOP) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      theta_gain <= 3'd2;
      tau_gain <= 3'd2;
      phase_enable <= 1'b1;
      timing_enable <= 1'b1;
    end else begin
      theta_gain <= access_data[2:0];
      tau_gain <= access_data[6:4];
      phase_enable <= access_data[8];
      timing_enable <= access_data[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_weight <= 6'h10;
      field_enable <= 4'hF;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_WEIGHT) begin
        field_weight <= access_data[5:0];
      end
      if (access_address == ADDRESS_BRANCH) begin
        field_enable <= access_data[3:0];
      end
    end
  end

  assign field_loop = {timing_enable, phase_enable, 1'b0, tau_gain, 1'b0, theta_gain};

  // an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | {realigned, overrun, sample_cut, short_period, early_start};
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (output_frame || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      output_count <= 16'd0;
    end else begin
      output_count <= output_count + 16'd1;
    end
  end

  // readback
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_SCALE: read_value = {23'd0, field_scale};
      ADDRESS_LOOP: read_value = {22'd0, field_loop};
      ADDRESS_WEIGHT: read_value = {26'd0, field_weight};
      ADDRESS_STATUS: read_value = {23'd0, warm, 3'd0, status};
      ADDRESS_COUNT: read_value = {output_count, 6'd0, live_phase, live_symbol};
      ADDRESS_THETA: read_value = {8'd0, theta};
      ADDRESS_TAU: read_value = {8'd0, tau};
      ADDRESS_OMEGA_THETA: read_value = {8'd0, omega_theta};
      ADDRESS_OMEGA_TAU: read_value = {8'd0, omega_tau};
      ADDRESS_BRANCH: read_value = {20'd0, active_mask, 4'd0, field_enable};
      default: read_value = 32'd0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_write ? 32'd0 : read_value;
  end

endmodule
