module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_reg_n,

  // pins
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_we,
  input  logic        reg_req,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // level crossing to the register file
  output logic        port_run,
  output logic        request,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [9:0]  access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // pin registers
  logic [7:0]  address_pin;
  logic [9:0]  data_pin;
  logic        write_pin;
  logic        request_pin;

  always_ff @(posedge clk) begin
    address_pin <= reg_addr;
    data_pin <= reg_wdata[9:0];
    write_pin <= reg_we;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
      port_run <= 1'b0;
    end else begin
      request_pin <= reg_req;
      port_run <= 1'b1;
    end
  end

  // acknowledge from the core, and the core reset seen here
  logic acknowledge_seen;
  logic core_alive;

  sync_bit u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // registered once more, so that an acknowledge raised before a core reset has left the
  // synchronizer when the port takes accesses again
  always_ff @(posedge clk) begin
    core_alive <= core_rst_reg_n;
  end

  // four-phase handshake
  // The crossing's reset ends complete at once. core_alive and the synchronized acknowledge follow
  // only at later edges, and an access acknowledged there would be wiped by the core reset. The
  // access stays pending and completes on the reset values after the reset.
  logic start;
  logic complete;

  assign start = request_pin & !request & !reg_ack & !acknowledge_seen;
  assign complete = request & acknowledge_seen & core_alive & core_rst_reg_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held for the core while the request crosses
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= address_pin;
    access_write <= write_pin;
    access_data <= data_pin;
  end

  // read data reads 0 while reg_ack is low, so it is cleared at the edge where reg_ack falls
  logic read_clk;
  logic read_clear;

  assign read_clear = reg_ack & !request_pin;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (complete || !rst_n || read_clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || !complete) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
