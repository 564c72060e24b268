module power_up_probe;

  // clock edges from time 0
  int unsigned core_edges = 0;
  int unsigned sample_edges = 0;
  int unsigned reg_edges = 0;

  function automatic string edge_counts();
    return $sformatf("core %6d  sample %5d  reg %4d", core_edges, sample_edges, reg_edges);
  endfunction

  function automatic longint picoseconds(input realtime moment);
    return longint'(moment * 1000.0);
  endfunction

  function automatic string bit_text(input string name, input logic value);
    return $sformatf(" (%s %b)", name, value);
  endfunction

  // one line each time a group turns X or clears
  bit unknown [string];

  task automatic watch(input string name, input logic unknown_now, input string valid, input realtime edge_time,
                       input string counts);
    if (unknown.exists(name) && unknown[name] == unknown_now) begin
      return;
    end
    unknown[name] = unknown_now;
    $display("PROBE %5s %9d ps  %s  %s%s", unknown_now ? "X" : "clear", picoseconds(edge_time), counts, name, valid);
  endtask

  task automatic watch_core(input realtime edge_time, input string counts);
    string valid;
    valid = bit_text("out_valid", demod_tb.out_valid);
    watch("out_valid", $isunknown(demod_tb.out_valid), valid, edge_time, counts);
    watch("out_ready", $isunknown(demod_tb.out_ready), valid, edge_time, counts);
    watch("out_i out_q", $isunknown({demod_tb.out_i, demod_tb.out_q}), valid, edge_time, counts);
    watch("out_weight", $isunknown(demod_tb.out_weight), valid, edge_time, counts);
    watch("out_carrier", $isunknown(demod_tb.out_carrier), valid, edge_time, counts);
    watch("u_queue.count", $isunknown(demod_tb.dut.u_combiner.u_queue.count), valid, edge_time, counts);
    watch("u_queue.pop", $isunknown(demod_tb.dut.u_combiner.u_queue.pop), valid, edge_time, counts);
    watch("core_rst_n", $isunknown(demod_tb.dut.core_rst_n), bit_text("rst_core_n", demod_tb.rst_core_n),
          edge_time, counts);
    watch("core_rst_sample_n", $isunknown(demod_tb.dut.core_rst_sample_n), "", edge_time, counts);
    watch("core_rst_reg_n", $isunknown(demod_tb.dut.core_rst_reg_n), "", edge_time, counts);
    watch("u_regfile.read_data", $isunknown(demod_tb.dut.u_regfile.read_data), "", edge_time, counts);
    watch("u_errors.held_phase held_timing",
          $isunknown({demod_tb.dut.u_errors.held_phase, demod_tb.dut.u_errors.held_timing}),
          bit_text("launch", demod_tb.dut.u_errors.launch), edge_time, counts);
  endtask

  task automatic watch_sample(input realtime edge_time, input string counts);
    watch("err_phase err_timing", $isunknown({demod_tb.err_phase, demod_tb.err_timing}),
          bit_text("sample_run", demod_tb.dut.u_errors.sample_run), edge_time, counts);
    watch("u_errors.sample_run", $isunknown(demod_tb.dut.u_errors.sample_run), "", edge_time, counts);
    watch("sample_rst_n", $isunknown(demod_tb.dut.sample_rst_n), bit_text("rst_sample_n", demod_tb.rst_sample_n),
          edge_time, counts);
  endtask

  task automatic watch_reg(input realtime edge_time, input string counts);
    string valid;
    valid = bit_text("reg_ack", demod_tb.reg_ack);
    watch("reg_ack", $isunknown(demod_tb.reg_ack), valid, edge_time, counts);
    watch("reg_rdata", $isunknown(demod_tb.reg_rdata), valid, edge_time, counts);
    watch("scan_out", $isunknown(demod_tb.scan_out), "", edge_time, counts);
    watch("reg_rst_n", $isunknown(demod_tb.dut.reg_rst_n), bit_text("rst_reg_n", demod_tb.rst_reg_n),
          edge_time, counts);
  endtask

  // The groups are sampled 100 ps after each edge of their own clock, once the edge's registers
  // have settled, and each line gives the edge's time and counts. The first sample is taken at
  // 100 ps, before any clock edge, and is shown at time 0.
  initial begin
    #0.1;
    watch_core(0.0, edge_counts());
    watch_sample(0.0, edge_counts());
    watch_reg(0.0, edge_counts());
  end

  always @(posedge demod_tb.clk_core) begin
    realtime edge_time;
    string counts;
    core_edges++;
    edge_time = $realtime;
    counts = edge_counts();
    #0.1;
    watch_core(edge_time, counts);
  end

  always @(posedge demod_tb.clk_sample) begin
    realtime edge_time;
    string counts;
    sample_edges++;
    edge_time = $realtime;
    counts = edge_counts();
    #0.1;
    watch_sample(edge_time, counts);
  end

  always @(posedge demod_tb.clk_reg) begin
    realtime edge_time;
    string counts;
    reg_edges++;
    edge_time = $realtime;
    counts = edge_counts();
    #0.1;
    watch_reg(edge_time, counts);
  end

  // first edges at which the testbench checks the ports
  task automatic show_check(input string name, input realtime edge_time, input int unsigned count);
    $display("PROBE first %s check at %0d ps, edge %0d", name, picoseconds(edge_time), count);
  endtask

  initial begin
    realtime edge_time;
    wait (demod_tb.core_cycle == 1);
    edge_time = $realtime;
    #0.1;
    show_check("output", edge_time, core_edges);
  end

  initial begin
    realtime edge_time;
    wait (demod_tb.sample_edges == 3);
    edge_time = $realtime;
    #0.1;
    show_check("report", edge_time, sample_edges);
  end

  initial begin
    realtime edge_time;
    wait (demod_tb.reg_released);
    @(posedge demod_tb.clk_reg);
    edge_time = $realtime;
    #0.1;
    show_check("register", edge_time, reg_edges);
  end

endmodule

bind demod_tb power_up_probe u_power_up_probe ();
