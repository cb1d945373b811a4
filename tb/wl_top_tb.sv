// Wavellite-NIR top-level testbench
`timescale 1ns/1ps

module wl_top_tb;
  import wl_tb_pkg::*;

  // Clocks and resets
  logic clk_log = 0;
  logic clk_tb = 0;
  logic clk_mesh = 0;
  logic clk_apb = 0;
  logic clk_port [8];
  logic rst_log_n = 0;
  logic rst_tb_n = 0;
  logic rst_apb_n = 0;
  logic rst_port_n [8];
  real period_log = 1.111;
  real period_tb = 4.0;
  real period_mesh = 1.0;
  real period_apb = 10.0;
  real period_port [8];
  bit clocks_go = 0;
  longint unsigned log_cycles = 0;

  // Cluster side
  logic ev_start [8];
  logic [5:0] ev_push [8];
  logic [383:0] ev_data [8];
  logic [31:0] ev_irq [8];
  logic [31:0] ev_pins [8];
  logic throttle [8];
  logic [5:0] rp_push [8];
  logic [383:0] rp_data [8];
  logic [31:0] rp_irq [8];
  logic [31:0] rp_pins [8];

  // Trace memory, control, mesh and scan
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [575:0] mesh_in;
  logic [575:0] mesh_out;
  logic [35:0] scan_out;

  wl_top dut (
    .clk_log(clk_log),
    .clk_tb(clk_tb),
    .clk_mesh(clk_mesh),
    .clk_apb(clk_apb),
    .rst_log_n(rst_log_n),
    .rst_tb_n(rst_tb_n),
    .rst_apb_n(rst_apb_n),
    .clk_port0(clk_port[0]),
    .clk_port1(clk_port[1]),
    .clk_port2(clk_port[2]),
    .clk_port3(clk_port[3]),
    .clk_port4(clk_port[4]),
    .clk_port5(clk_port[5]),
    .clk_port6(clk_port[6]),
    .clk_port7(clk_port[7]),
    .rst_port0_n(rst_port_n[0]),
    .rst_port1_n(rst_port_n[1]),
    .rst_port2_n(rst_port_n[2]),
    .rst_port3_n(rst_port_n[3]),
    .rst_port4_n(rst_port_n[4]),
    .rst_port5_n(rst_port_n[5]),
    .rst_port6_n(rst_port_n[6]),
    .rst_port7_n(rst_port_n[7]),
    .port0_ev_start(ev_start[0]),
    .port0_ev_push(ev_push[0]),
    .port0_ev_data(ev_data[0]),
    .port0_ev_irq(ev_irq[0]),
    .port0_ev_pins(ev_pins[0]),
    .port0_throttle(throttle[0]),
    .port0_rp_push(rp_push[0]),
    .port0_rp_data(rp_data[0]),
    .port0_rp_irq(rp_irq[0]),
    .port0_rp_pins(rp_pins[0]),
    .port1_ev_start(ev_start[1]),
    .port1_ev_push(ev_push[1]),
    .port1_ev_data(ev_data[1]),
    .port1_ev_irq(ev_irq[1]),
    .port1_ev_pins(ev_pins[1]),
    .port1_throttle(throttle[1]),
    .port1_rp_push(rp_push[1]),
    .port1_rp_data(rp_data[1]),
    .port1_rp_irq(rp_irq[1]),
    .port1_rp_pins(rp_pins[1]),
    .port2_ev_start(ev_start[2]),
    .port2_ev_push(ev_push[2]),
    .port2_ev_data(ev_data[2]),
    .port2_ev_irq(ev_irq[2]),
    .port2_ev_pins(ev_pins[2]),
    .port2_throttle(throttle[2]),
    .port2_rp_push(rp_push[2]),
    .port2_rp_data(rp_data[2]),
    .port2_rp_irq(rp_irq[2]),
    .port2_rp_pins(rp_pins[2]),
    .port3_ev_start(ev_start[3]),
    .port3_ev_push(ev_push[3]),
    .port3_ev_data(ev_data[3]),
    .port3_ev_irq(ev_irq[3]),
    .port3_ev_pins(ev_pins[3]),
    .port3_throttle(throttle[3]),
    .port3_rp_push(rp_push[3]),
    .port3_rp_data(rp_data[3]),
    .port3_rp_irq(rp_irq[3]),
    .port3_rp_pins(rp_pins[3]),
    .port4_ev_start(ev_start[4]),
    .port4_ev_push(ev_push[4]),
    .port4_ev_data(ev_data[4]),
    .port4_ev_irq(ev_irq[4]),
    .port4_ev_pins(ev_pins[4]),
    .port4_throttle(throttle[4]),
    .port4_rp_push(rp_push[4]),
    .port4_rp_data(rp_data[4]),
    .port4_rp_irq(rp_irq[4]),
    .port4_rp_pins(rp_pins[4]),
    .port5_ev_start(ev_start[5]),
    .port5_ev_push(ev_push[5]),
    .port5_ev_data(ev_data[5]),
    .port5_ev_irq(ev_irq[5]),
    .port5_ev_pins(ev_pins[5]),
    .port5_throttle(throttle[5]),
    .port5_rp_push(rp_push[5]),
    .port5_rp_data(rp_data[5]),
    .port5_rp_irq(rp_irq[5]),
    .port5_rp_pins(rp_pins[5]),
    .port6_ev_start(ev_start[6]),
    .port6_ev_push(ev_push[6]),
    .port6_ev_data(ev_data[6]),
    .port6_ev_irq(ev_irq[6]),
    .port6_ev_pins(ev_pins[6]),
    .port6_throttle(throttle[6]),
    .port6_rp_push(rp_push[6]),
    .port6_rp_data(rp_data[6]),
    .port6_rp_irq(rp_irq[6]),
    .port6_rp_pins(rp_pins[6]),
    .port7_ev_start(ev_start[7]),
    .port7_ev_push(ev_push[7]),
    .port7_ev_data(ev_data[7]),
    .port7_ev_irq(ev_irq[7]),
    .port7_ev_pins(ev_pins[7]),
    .port7_throttle(throttle[7]),
    .port7_rp_push(rp_push[7]),
    .port7_rp_data(rp_data[7]),
    .port7_rp_irq(rp_irq[7]),
    .port7_rp_pins(rp_pins[7]),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mesh_in(mesh_in),
    .mesh_out(mesh_out),
    .scan_en(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  // Bench models
  wl_tb_axi_memory u_memory (
    .clk(clk_log),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  wl_tb_apb u_apb (
    .clk(clk_apb),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  wl_tb_mesh u_mesh (
    .clk(clk_mesh),
    .mesh_in(mesh_in),
    .mesh_out(mesh_out)
  );

  wl_tb_timebase u_timebase (
    .clk(clk_tb),
    .rst_n(rst_tb_n)
  );

  for (genvar p = 0; p < 8; p++) begin : g_port
    wl_tb_cluster #(.PORT(p)) u_cluster (
      .clk(clk_port[p]),
      .rst_n(rst_port_n[p]),
      .ev_start(ev_start[p]),
      .ev_push(ev_push[p]),
      .ev_data(ev_data[p]),
      .ev_irq(ev_irq[p]),
      .ev_pins(ev_pins[p]),
      .throttle(throttle[p]),
      .rp_push(rp_push[p]),
      .rp_data(rp_data[p]),
      .rp_irq(rp_irq[p]),
      .rp_pins(rp_pins[p])
    );

    // Start each port clock at its own phase, so no two clocks share edges
    initial begin
      clk_port[p] = 0;
      wait (clocks_go);
      #(0.1 + 0.137 * p);
      // Take the period once a cycle, so that a change never gives a negative delay
      forever begin
        real period;
        real high;
        period = period_port[p];
        high = $rtoi(period * 500.0) / 1000.0;
        clk_port[p] = 1;
        #(high);
        clk_port[p] = 0;
        #(period - high);
      end
    end
  end

  // Clocks
  initial begin
    wait (clocks_go);
    forever begin
      real high;
      high = $rtoi(period_log * 500.0) / 1000.0;
      clk_log = 1;
      #(high);
      clk_log = 0;
      #(period_log - high);
    end
  end

  initial begin
    wait (clocks_go);
    #0.31;
    forever begin
      clk_tb = 1;
      #(period_tb / 2.0);
      clk_tb = 0;
      #(period_tb / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #0.23;
    forever begin
      clk_mesh = 1;
      #(period_mesh / 2.0);
      clk_mesh = 0;
      #(period_mesh / 2.0);
    end
  end

  initial begin
    wait (clocks_go);
    #0.47;
    forever begin
      clk_apb = 1;
      #(period_apb / 2.0);
      clk_apb = 0;
      #(period_apb / 2.0);
    end
  end

  always @(posedge clk_log)
    log_cycles++;

  // Watchdog
  // A run that needs longer raises watchdog_ns before 60 us have passed.
  realtime watchdog_ns = 60000;

  initial begin
    #60000;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in run %s", $realtime, test_name);
    $finish;
  end

  // Helpers

  function automatic real slowest_port();
    real slowest;
    slowest = 0.0;
    for (int p = 0; p < PORTS; p++)
      if (period_port[p] > slowest)
        slowest = period_port[p];
    return slowest;
  endfunction

  task automatic port_cycles(int port, int cycles);
    repeat (cycles) @(posedge clk_port[port]);
  endtask

  task automatic bring_up();
    for (int p = 0; p < PORTS; p++)
      port_period[p] = period_port[p];
    clocks_go = 1;
    note("resets asserted");
    #100;
    rst_apb_n = 1;
    #7;
    rst_tb_n = 1;
    #5;
    rst_log_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      #1.3;
      rst_port_n[p] = 1;
    end
    note("resets released");
    repeat (4) @(posedge clk_apb);
    checks_on = 1;
    wait_ready();
  endtask

  // Poll STATUS until every half and the timebase are ready
  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while ((status & 32'h3FF) != 32'h3FF && polls < 100);
    if ((status & 32'h3FF) != 32'h3FF) begin
      $display("BENCH FAIL: STATUS %08x, not every half is ready after %0d reads", status, polls);
      $finish;
    end
    note($sformatf("every half ready, STATUS %08x after %0d reads", status, polls));
  endtask

  task automatic configure(logic [39:0] base, logic [31:0] size);
    u_apb.write(REG_TRACE_BASE_LO, base[31:0]);
    u_apb.write(REG_TRACE_BASE_HI, {24'h0, base[39:32]});
    u_apb.write(REG_TRACE_SIZE, size);
    u_memory.region_base = base;
    u_memory.region_size = size == 0 ? 64'h1_0000_0000 : size;
    u_memory.next_write = base;
    u_memory.next_write_valid = 1;
    u_memory.next_read = base;
  endtask

  // Each cluster starts its cycle zero 40 of its own cycles after the mode is set
  task automatic start_recording(real stagger = 0.0);
    real due [PORTS];
    real waited;
    bit pending;
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    #(4 * slowest_port() + 1);
    for (int p = 0; p < PORTS; p++) begin
      if (!started[p])
        error($sformatf("port %0d: ev_start not seen", p));
      record_request[p] = count[p];
      due[p] = 60.0 + 40.0 * period_port[p] + stagger * p;
    end
    u_apb.write(REG_CTRL, 1);
    waited = 0.0;
    do begin
      #1;
      waited += 1.0;
      pending = 0;
      for (int p = 0; p < PORTS; p++)
        if (due[p] >= 0.0 && waited >= due[p]) begin
          record_pulse[p] = count[p] + 2;
          record_epoch[p] = epoch[p] + 1;
          vector_traffic[p] = use_vectors[p];
          start_request[p] = 1;
          due[p] = -1.0;
        end else if (due[p] >= 0.0) begin
          pending = 1;
        end
    end while (pending);
    #(4 * slowest_port() + 1);
    note("recording, every cluster at its cycle zero");
  endtask

  task automatic stop_recording();
    for (int p = 0; p < PORTS; p++)
      stop_cycle[p] = count[p];
    u_apb.write(REG_CTRL, 0);
    for (int p = 0; p < PORTS; p++)
      stop_latest[p] = count[p] + 64;
    note("recording stopped");
  endtask

  task automatic traffic_off();
    for (int p = 0; p < PORTS; p++) begin
      random_traffic[p] = 0;
      sync_ties[p] = 0;
      burst_left[p] = 0;
      steady_period[p] = 0;
      group_period[p] = 0;
      overrun_left[p] = 0;
    end
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    int polls;
    #400;
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (status[10] && polls < 100);
    #200;
    if (status[10])
      error("drain still busy after the stop");
    if (u_memory.bursts_open != 0)
      error($sformatf("%0d write bursts without a response", u_memory.bursts_open));
    note($sformatf("drained: %0d words, %0d fillers, %0d beats without strobes", u_memory.write_words,
                   u_memory.filler_words, u_memory.empty_beats));
  endtask

  // Run the stream checks in one process, so their code is built once
  event check_start;
  bit check_compare = 0;
  bit check_busy = 0;

  always @(check_start) begin
    for (int p = 0; p < PORTS; p++) begin
      if (check_compare)
        compare_words(p);
      check_port(p);
    end
    check_busy = 0;
  end

  task automatic check_streams(bit word_compare);
    check_compare = word_compare;
    check_busy = 1;
    ->check_start;
    wait (!check_busy);
  endtask

  task automatic check_trace_count();
    logic [31:0] bytes;
    u_apb.read(REG_TRACE_COUNT, bytes);
    if (bytes != (u_memory.write_bytes & 32'hFFFF_FFE0))
      error($sformatf("TRACE_COUNT %0d, trace memory received %0d bytes", bytes, u_memory.write_bytes));
  endtask

  task automatic use_vector_levels();
    for (int p = 0; p < PORTS; p++) begin
      initial_irq[p] = param(PARAM_IRQ, p, 0);
      initial_pins[p] = param(PARAM_PINS, p, 0);
    end
  endtask

  task automatic random_levels();
    for (int p = 0; p < PORTS; p++) begin
      initial_irq[p] = $urandom;
      initial_pins[p] = $urandom;
    end
  endtask

  task automatic moderate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      push_permille[p] = 20 + 5 * p;
      level_permille[p] = 10;
      random_traffic[p] = 1;
    end
  endtask

  function automatic longint unsigned last_end_cycle();
    longint unsigned last;
    last = 0;
    for (int p = 0; p < PORTS; p++)
      if (param(PARAM_END_CYCLE, p, 0) > last)
        last = param(PARAM_END_CYCLE, p, 0);
    return last;
  endfunction

  task automatic wait_count(int port, longint unsigned cycle);
    while (count[port] < cycle)
      @(posedge clk_port[port]);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else if (run_rule != "")
      $display("BENCH FAIL: %s: %0d errors, the first: %s", run_rule, errors, first_error);
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endtask

  // Runs

  // Word for word against the model: every channel, levels, syncs, pads, single words
  task automatic run_record();
    longint unsigned last;
    load_vectors("record_all_channels");
    use_vector_levels();
    bring_up();
    configure(40'h12_3456_0000, 32'h0001_0000);
    for (int p = 0; p < PORTS; p++)
      use_vectors[p] = 1;
    start_recording();
    last = last_end_cycle();
    for (int p = 0; p < PORTS; p++)
      wait_count(p, last + 40);
    stop_recording();
    for (int p = 0; p < PORTS; p++)
      if (stop_latest[p] >= (last / SYNC_PERIOD + 1) * SYNC_PERIOD)
        error($sformatf("bench: port %0d may record a sync record that the vectors do not hold", p));
    wait_drained();
    check_streams(1);
    check_trace_count();
    u_apb.expect_read(REG_LATE, 0);
    u_apb.expect_read(REG_LOST, 0);
    u_apb.expect_read(REG_STATUS, 32'h3FF, 32'h1FFF);
  endtask

  // Every register: reset values, fields, read-only and unmapped addresses
  task automatic register_sweep();
    logic [31:0] data;
    note("registers: reset values");
    u_apb.expect_read(REG_CTRL, 0);
    u_apb.expect_read(REG_STATUS, 32'h3FF, 32'h1FFF);
    u_apb.expect_read(REG_LATE, 0);
    u_apb.expect_read(REG_LOST, 0);
    u_apb.expect_read(REG_TRACE_BASE_LO, 0);
    u_apb.expect_read(REG_TRACE_BASE_HI, 0);
    u_apb.expect_read(REG_TRACE_SIZE, 0);
    u_apb.expect_read(REG_REPLAY_LEN, 0);
    u_apb.expect_read(REG_TRACE_COUNT, 0);

    note("registers: fields");
    u_apb.write(REG_TRACE_BASE_LO, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_TRACE_BASE_LO, 32'hFFFF_FE00);
    u_apb.write(REG_TRACE_BASE_LO, 32'h5A5A_5A5A);
    u_apb.expect_read(REG_TRACE_BASE_LO, 32'h5A5A_5A00);
    u_apb.write(REG_TRACE_BASE_HI, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_TRACE_BASE_HI, 32'h0000_00FF);
    u_apb.write(REG_TRACE_SIZE, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_TRACE_SIZE, 32'hFFFF_FE00);
    u_apb.write(REG_TRACE_SIZE, 32'hA5A5_A5A5);
    u_apb.expect_read(REG_TRACE_SIZE, 32'hA5A5_A400);
    u_apb.write(REG_REPLAY_LEN, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_REPLAY_LEN, 32'hFFFF_FFE0);
    u_apb.write(REG_CTRL, 3);
    u_apb.expect_read(REG_CTRL, 3);
    u_apb.write(REG_CTRL, 0);
    u_apb.expect_read(REG_CTRL, 0);

    note("registers: read-only and unmapped addresses");
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF, 1);
    u_apb.write(REG_LATE, 32'hFFFF_FFFF, 1);
    u_apb.write(REG_LOST, 32'hFFFF_FFFF, 1);
    u_apb.write(REG_TRACE_COUNT, 32'hFFFF_FFFF, 1);
    u_apb.expect_read(REG_STATUS, 32'h3FF, 32'h1FFF);
    u_apb.expect_read(REG_TRACE_COUNT, 0);
    u_apb.read(12'h024, data, 1);
    u_apb.read(12'h100, data, 1);
    u_apb.read(12'hFFC, data, 1);
    u_apb.read(12'h002, data, 1);
    u_apb.write(12'h024, 32'hFFFF_FFFF, 1);
    u_apb.write(12'h800, 32'hFFFF_FFFF, 1);
    u_apb.write(12'h011, 32'h0000_0000, 1);
    u_apb.expect_read(REG_TRACE_BASE_LO, 32'h5A5A_5A00);
    u_apb.expect_read(REG_CTRL, 0);
    u_apb.write(REG_TRACE_BASE_LO, 0);
    u_apb.write(REG_TRACE_SIZE, 0);
    u_apb.write(REG_REPLAY_LEN, 0);
    u_apb.write(REG_TRACE_BASE_HI, 0);
  endtask

  // Registers, then a recording under AXI back-pressure with an error response
  task automatic run_axi_apb();
    longint unsigned last;
    logic [31:0] status;
    load_vectors("record_backpressure");
    use_vector_levels();
    bring_up();
    register_sweep();
    configure(40'h00_4000_0200, 32'h0000_8000);
    u_memory.ready_percent = 55;
    u_memory.response_percent = 40;
    u_memory.bresp_errors = 1;
    for (int p = 0; p < PORTS; p++)
      use_vectors[p] = 1;
    start_recording();

    // Write the next region while recording
    // The drain keeps the region it took with the mode until the next CTRL write.
    note("trace region and replay length written while recording");
    u_apb.write(REG_TRACE_BASE_LO, 32'h0770_0000);
    u_apb.write(REG_TRACE_BASE_HI, 32'h0000_0003);
    u_apb.write(REG_TRACE_SIZE, 32'h0000_0400);
    u_apb.write(REG_REPLAY_LEN, 32'h0000_0020);
    wait (u_memory.errors_sent == 1);
    #100;
    u_apb.read(REG_STATUS, status);
    if (!status[11])
      error($sformatf("STATUS %08x: AXI error not flagged after an error response", status));
    last = last_end_cycle();
    for (int p = 0; p < PORTS; p++)
      wait_count(p, last + 40);
    stop_recording();
    wait_drained();
    check_streams(1);
    check_trace_count();

    // Restore the recording's region for its replay
    u_apb.write(REG_TRACE_BASE_LO, 32'h4000_0200);
    u_apb.write(REG_TRACE_BASE_HI, 32'h0000_0000);
    u_apb.write(REG_TRACE_SIZE, 32'h0000_8000);
    u_apb.read(REG_STATUS, status);
    if (status[11])
      error($sformatf("STATUS %08x: AXI error still flagged after a new mode", status));
    replay_recording();
    u_apb.write(REG_CTRL, 3);
    u_apb.expect_read(REG_CTRL, 3);
    u_apb.write(REG_CTRL, 0);
  endtask

  // Replay from a trace image of the model, every release on its cycle
  task automatic run_replay(string name, bit burst_round_trip);
    logic [39:0] base;
    int words;
    int image;
    realtime began;
    bit waiting;
    logic [31:0] status;
    load_vectors(name);
    for (int p = 0; p < PORTS; p++) begin
      period_port[p] = real'(param(PARAM_PERIOD_PS, p, 1000)) / 1000.0;
      initial_irq[p] = 0;
      initial_pins[p] = 0;
    end
    bring_up();
    base = 40'h08_0000_0000;
    words = param(PARAM_IMAGE_WORDS, 0, 0);
    image = 0;
    for (int i = 0; i < vector_count; i++)
      if (entry_type(i) == TYPE_IMAGE) begin
        longint unsigned line;
        line = (base + 16 * image) >> 5;
        if (image % 2 == 0)
          memory[line] = {128'h0, vectors[i][127:0]};
        else
          memory[line][255:128] = vectors[i][127:0];
        image++;
      end
    if (image != words || words % 2 != 0)
      error($sformatf("bench: image of %0d words, the vectors say %0d", image, words));
    note($sformatf("trace image of %0d words at %010x", words, base));
    if (words * 16 > 32'h0002_0000)
      error($sformatf("bench: image of %0d words does not fit the largest trace region of the run", words));
    configure(base, words * 16 > 32'h0001_0000 ? 32'h0002_0000 : 32'h0001_0000);
    u_apb.write(REG_REPLAY_LEN, words * 16);
    u_memory.read_limit = words * 16;
    for (int p = 0; p < PORTS; p++)
      replay_check[p] = 1;
    u_apb.write(REG_CTRL, 2);
    note("replay started, the ports fill");
    #(param(PARAM_START_DELAY, 0, 1000));
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    note("every cluster at its cycle zero");
    began = $realtime;
    do begin
      #20;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (releases_left[p] > 0)
          waiting = 1;
    end while (waiting && $realtime - began < 4000);
    for (int p = 0; p < PORTS; p++)
      if (releases_left[p] > 0)
        error($sformatf("port %0d: %0d releases missing at the end of replay", p, releases_left[p]));
    #200;
    note($sformatf("releases checked, %0d bytes read", u_memory.read_bytes));
    if (u_memory.read_bytes != words * 16)
      error($sformatf("replay read %0d bytes, REPLAY_LEN is %0d", u_memory.read_bytes, words * 16));
    u_apb.expect_read(REG_LATE, param(PARAM_LATE_MASK, 0, 0));
    u_apb.read(REG_STATUS, status);
    if (!status[12])
      error($sformatf("STATUS %08x: replay not done", status));
    u_apb.write(REG_CTRL, 0);
    if (burst_round_trip)
      replay_burst();
  endtask

  // Record one push a cycle on two ports, then replay it
  task automatic replay_burst();
    for (int p = 0; p < PORTS; p++) begin
      replay_check[p] = 0;
      trace[p].delete();
    end
    configure(40'h08_0001_0000, 32'h0001_0000);
    start_recording();
    note("bursts of one push a cycle: port 0 for 1200 cycles, port 5 for 600");
    burst_channel[0] = 0;
    burst_left[0] = 1200;
    burst_channel[5] = 3;
    burst_left[5] = 600;

    // Push once on every other port at 512, a sync period after its last record
    // The delta of 256 is the one record delta that needs two bytes while recording.
    for (int p = 0; p < PORTS; p++)
      if (p != 0 && p != 5)
        lone_cycle[p] = 2 * SYNC_PERIOD;

    // Then change every channel of port 2 at once every 23 cycles, with a push
    // on the next stamp. Each group and its follower take nine replay entries,
    // so the groups start at each staging queue in turn.
    wait_count(2, 2 * SYNC_PERIOD + 8);
    group_period[2] = 23;
    wait_count(0, 1260);
    group_period[2] = 0;
    for (int p = 0; p < PORTS; p++)
      lone_cycle[p] = 0;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    replay_recording();
  endtask

  // Throughput: one port bursting, then every channel of every port until throttled
  task automatic run_workload();
    longint unsigned first;
    int accepted_first;
    int accepted_last;
    longint unsigned words;
    longint unsigned cycles;
    int sustained [PORTS];
    random_levels();
    bring_up();
    configure(40'h00_8000_0000, 32'h0001_0000);
    start_recording();

    note("single-port burst on port 0, FIFO 0, 1200 cycles");
    first = count[0] + 1;
    burst_channel[0] = 0;
    burst_left[0] = 1200;
    wait_count(0, first + 100);
    accepted_first = accepted[0];
    wait_count(0, first + 1100);
    accepted_last = accepted[0];
    $display("FIGURE port_events_per_kcycle %0d", accepted_last - accepted_first);
    wait_count(0, first + 1250);
    if (burst_throttled[0] != 0)
      error($sformatf("port 0: throttle high for %0d cycles of a single-channel burst", burst_throttled[0]));

    // Burst every other queue alone, one port at a time
    note("single-channel bursts of 200 cycles: FIFOs 1 to 5 on ports 1 to 5, interrupts on 6, pins on 7");
    for (int p = 1; p < PORTS; p++) begin
      burst_channel[p] = p;
      burst_left[p] = 200;
      wait_count(p, count[p] + 220);
      if (burst_throttled[p] != 0)
        error($sformatf("port %0d: throttle high for %0d cycles of a burst on channel %0d", p, burst_throttled[p], p));
    end

    note("every channel of every port active each cycle");
    for (int p = 0; p < PORTS; p++) begin
      sustained[p] = accepted[p];
      push_permille[p] = 1000;
      level_permille[p] = 1000;
      backlog_check[p] = 1;
      random_traffic[p] = 1;
    end
    repeat (600) @(posedge clk_log);
    words = u_memory.write_words;
    cycles = log_cycles;
    repeat (2000) @(posedge clk_log);
    words = u_memory.write_words - words;
    cycles = log_cycles - cycles;
    $display("FIGURE log_words_per_kcycle %0d", words * 1000 / cycles);
    for (int p = 0; p < PORTS; p++) begin
      stop_prefix[p] = 1;
      note($sformatf("port %0d: %0d events accepted, throttle high %0d cycles", p,
                     accepted[p] - sustained[p], throttle_cycles[p]));
      if (accepted[p] - sustained[p] < 200)
        error($sformatf("port %0d: only %0d events accepted in the sustained phase", p,
                        accepted[p] - sustained[p]));
    end

    // Restart every count while every channel has records queued
    // The start record is the newest source then, so it must leave behind
    // every record of the old count, whichever queue holds it.
    note("ev_start on every port with every channel queued");
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    repeat (200) @(posedge clk_log);
    for (int p = 0; p < PORTS; p++)
      backlog_check[p] = 0;
    stop_recording();
    #50;
    traffic_off();
    wait_drained();
    check_streams(0);
    check_trace_count();
  endtask

  // Reset one port alone and bring its cluster back to cycle zero
  task automatic reset_one_port(int port, int cycles);
    int held;
    allow_loss[port] = 1;
    reset_unaligned[port] = 1;
    keep_before[port] = count[port] > LOSS_WINDOW ? count[port] - LOSS_WINDOW : 0;
    @(negedge clk_port[port]);
    rst_port_n[port] = 0;
    note($sformatf("rst_port%0d_n asserted at cycle %0d", port, count[port]));
    port_cycles(port, 3);
    repeat (cycles) begin
      @(posedge clk_port[port]);
      if (!throttle[port])
        error($sformatf("port %0d: throttle low during its reset", port));
    end
    #0.2;
    rst_port_n[port] = 1;
    @(posedge clk_port[port]);
    if (!throttle[port])
      error($sformatf("port %0d: throttle low in the first cycle after its reset", port));
    held = 1;
    while (throttle[port] && held < 400) begin
      @(posedge clk_port[port]);
      held++;
    end
    note($sformatf("rst_port%0d_n released, throttle high %0d more cycles", port, held));
    if (throttle[port])
      error($sformatf("port %0d: throttle still high 400 cycles after its reset", port));
    port_cycles(port, 40);
    start_request[port] = 1;
  endtask

  // Each rst_portN_n alone, one after another: a port loses what it holds,
  // the others nothing
  task automatic run_reset_port();
    logic [31:0] lost;
    random_levels();
    period_port[1] = 1.3;
    period_port[3] = 4.0;
    period_port[4] = 1.7;
    period_port[6] = 2.2;
    bring_up();
    configure(40'h00_2000_0000, 32'h0001_0000);
    start_recording();
    moderate_traffic();
    #600;
    reset_one_port(3, 12);
    for (int p = 0; p < PORTS; p++)
      if (p != 3)
        reset_one_port(p, 6 + p);
    #400;
    traffic_off();
    #100;
    u_apb.read(REG_LOST, lost);
    stop_recording();
    wait_drained();
    check_streams(0);

    // every port was reset while CTRL held record, lost events or not
    for (int p = 0; p < PORTS; p++)
      if (!lost[p])
        error($sformatf("LOST %08x: port %0d was reset while recording (%0d events lost) and does not say so",
                        lost, p, lost_events[p]));
    start_during_hold(3);
  endtask

  // Record from inside a port's reset hold, and pulse ev_start before the port runs
  // The port takes the mode while it holds ready low, so the start reaches it
  // in record mode and cannot be written. That start is an event lost to the
  // reset, and the port's LOST bit must say so although nothing was pushed.
  task automatic start_during_hold(int port);
    logic [31:0] lost;
    int held;
    @(negedge clk_port[port]);
    rst_port_n[port] = 0;
    port_cycles(port, 6);
    #0.2;
    rst_port_n[port] = 1;
    note($sformatf("rst_port%0d_n pulsed with CTRL idle", port));

    // Start a new recording while the port still holds
    configure(40'h00_2100_0000, 32'h0001_0000);
    u_apb.write(REG_CTRL, 1);
    port_cycles(port, 6);
    if (!throttle[port])
      error($sformatf("bench: port %0d runs before its start could be sent", port));
    u_apb.read(REG_LOST, lost);
    if (lost[port])
      error($sformatf("LOST %08x: port %0d flags a loss before any event", lost, port));
    start_request[port] = 1;
    port_cycles(port, 2);
    if (!throttle[port])
      error($sformatf("bench: port %0d ran before its start was sampled", port));
    note($sformatf("port %0d: ev_start sampled while it holds", port));

    // Wait until the port runs, then read the flag across the crossing
    held = 0;
    while (throttle[port] && held < 400) begin
      @(posedge clk_port[port]);
      held++;
    end
    port_cycles(port, 8);
    repeat (4) @(posedge clk_apb);
    u_apb.read(REG_LOST, lost);
    if (!lost[port])
      error($sformatf("LOST %08x: port %0d lost the ev_start sampled in its hold and does not say so", lost, port));
    u_apb.write(REG_CTRL, 0);
  endtask

  // rst_log_n alone in mid-burst; trace memory keeps its contents
  task automatic run_reset_log();
    int waited;
    random_levels();
    period_port[2] = 1.5;
    period_port[4] = 2.5;
    period_port[6] = 1.2;
    period_port[7] = 4.0;
    bring_up();
    configure(40'h01_0000_0000, 32'h0002_0000);
    u_memory.ready_percent = 70;
    start_recording();
    moderate_traffic();
    #800;
    waited = 0;
    do begin
      @(posedge clk_log);
      waited++;
    end while (!(u_memory.aw_queue.size() > 0 && u_memory.w_beat > 0 &&
                 u_memory.aw_queue[0].beats - u_memory.w_beat >= 6) && waited < 4000);
    if (waited >= 4000)
      error("bench: no write burst in progress to reset in");
    for (int p = 0; p < PORTS; p++) begin
      allow_loss[p] = 1;
      keep_before[p] = count[p] > LOSS_WINDOW ? count[p] - LOSS_WINDOW : 0;
    end
    #0.3;
    rst_log_n = 0;
    u_memory.response_percent = 0;
    note($sformatf("rst_log_n asserted on beat %0d of a burst", u_memory.w_beat));
    repeat (20) @(posedge clk_log);
    for (int p = 0; p < PORTS; p++)
      throttle_expected[p] = 1;
    repeat (20) @(posedge clk_log);
    for (int p = 0; p < PORTS; p++)
      throttle_expected[p] = 0;
    @(negedge clk_log);
    u_memory.response_percent = 100;
    u_memory.ready_percent = 100;
    @(posedge clk_log);
    #0.2;
    rst_log_n = 1;
    u_memory.resume_check = 1;
    note("rst_log_n released");
    wait_ready();
    #1000;
    traffic_off();
    #100;

    // every recording port sets its bit, and only a new mode clears it
    u_apb.expect_read(REG_LOST, 32'hFF);
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();

    note("replay of the trace, rst_log_n while read data is outstanding");
    u_memory.response_percent = 30;
    u_memory.read_limit = 0;
    u_memory.next_read = u_memory.region_base;
    u_apb.write(REG_REPLAY_LEN, 32'h0000_2000);
    u_apb.write(REG_CTRL, 2);
    waited = 0;
    do begin
      @(posedge clk_log);
      waited++;
    end while (!(u_memory.ar_queue.size() > 0 && u_memory.r_beat > 0) && waited < 4000);
    if (waited >= 4000)
      error("bench: no read burst in progress to reset in");
    #0.3;
    rst_log_n = 0;
    note($sformatf("rst_log_n asserted with %0d read bursts outstanding", u_memory.ar_queue.size()));
    repeat (40) @(posedge clk_log);
    #0.2;
    rst_log_n = 1;
    u_memory.response_percent = 100;
    u_memory.region_check = 0;
    wait_ready();
    u_apb.expect_read(REG_LOST, 32'hFF);
    u_apb.write(REG_CTRL, 0);
    #100;
    u_apb.expect_read(REG_LOST, 0);
    #400;
    if (u_memory.ar_queue.size() != 0)
      error($sformatf("%0d read bursts still outstanding after the log reset", u_memory.ar_queue.size()));
  endtask

  // Stops with records in flight: the pad that closes the stream follows all of them
  task automatic run_record_stop();
    random_levels();
    bring_up();
    for (int round = 0; round < 3; round++) begin
      // Clear the last round's trace; the levels it left open the next one
      for (int p = 0; p < PORTS; p++) begin
        trace[p].delete();
        stop_prefix[p] = 1;
        initial_irq[p] = ev_irq[p];
        initial_pins[p] = ev_pins[p];
      end
      u_memory.write_bytes = 0;
      configure(40'h00_0400_0000 + 40'h10_0000 * round, 32'h0001_0000);
      start_recording();

      // One record every third cycle keeps a record in the encoder whenever
      // its output stage is empty. Each round stops at another phase.
      note($sformatf("round %0d: a record every third cycle on every port", round));
      for (int p = 0; p < PORTS; p++)
        steady_period[p] = 3;
      #(300 + 11 * round);
      stop_recording();
      #100;
      traffic_off();
      wait_drained();
      check_streams(0);
      check_trace_count();
    end
    overrun_port(2, 40);
  endtask

  // Change every channel of one port in every cycle while its cluster ignores
  // throttle. The interface forbids this, and sts_lost reports the overflow
  // that follows. Which events are lost is left open, so every record must
  // still be an event that the port sampled, in stamp order.
  task automatic overrun_port(int port, int cycles);
    logic [31:0] lost;
    next_recording();
    configure(40'h00_0430_0000, 32'h0001_0000);
    start_recording();
    note($sformatf("port %0d: every channel changes for %0d cycles, throttle ignored", port, cycles));
    overrun_loss[port] = 1;
    overrun_epoch[port] = epoch[port];
    overrun_first[port] = count[port];
    overrun_left[port] = cycles;
    while (overrun_left[port] > 0)
      @(posedge clk_port[port]);
    overrun_last[port] = count[port] + 2;
    port_cycles(port, 60);
    repeat (4) @(posedge clk_apb);
    u_apb.read(REG_LOST, lost);
    if (lost != 32'h1 << port)
      error($sformatf("LOST %08x after port %0d overran its queues, expected %08x", lost, port, 32'h1 << port));
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    if (lost_events[port] == 0)
      error($sformatf("bench: the overrun of port %0d lost no event", port));
    overrun_loss[port] = 0;
  endtask

  // rst_tb_n alone: sync records invalid around it, never torn
  task automatic run_reset_tb();
    logic [31:0] status;
    random_levels();
    bring_up();
    configure(40'h00_0100_0000, 32'h0001_0000);
    start_recording(6.0);
    moderate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      push_permille[p] = 60 + 10 * p;
      level_permille[p] = 25;
      sync_ties[p] = 1;
    end
    wait_count(0, 236);
    #0.1;
    rst_tb_n = 0;
    note("rst_tb_n asserted");
    #100;
    u_apb.read(REG_STATUS, status);
    if (status[9])
      error($sformatf("STATUS %08x: timebase valid during its reset", status));
    wait_count(0, 505);
    #0.1;
    rst_tb_n = 1;
    note("rst_tb_n released");
    wait_count(7, 800);
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    u_apb.read(REG_STATUS, status);
    if (!status[9])
      error($sformatf("STATUS %08x: timebase not valid after its reset", status));
    replay_recording();
  endtask

  // Replay this run's trace and release every recorded event on its stamp.
  // The first ev_start gives the count the origin it had at record start,
  // the second one is the cluster's cycle zero.
  task automatic replay_recording();
    longint unsigned bytes;
    realtime began;
    bit waiting;
    bytes = u_memory.write_bytes;
    note($sformatf("replay of the %0d bytes just recorded", bytes));
    u_memory.read_limit = bytes;
    u_memory.read_bytes = 0;
    u_memory.next_read = u_memory.region_base;
    u_apb.write(REG_REPLAY_LEN, bytes);
    for (int p = 0; p < PORTS; p++) begin
      replay_from_trace[p] = 1;
      replay_pulse_target[p] = 2;
      replay_check[p] = 1;
    end
    u_apb.write(REG_CTRL, 2);
    #1000;
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    #(4 * slowest_port() + 1);
    for (int p = 0; p < PORTS; p++) begin
      wait_count(p, record_pulse[p] + 20);
      start_request[p] = 1;
    end
    began = $realtime;
    do begin
      #20;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (releases_left[p] > 0)
          waiting = 1;
    end while (waiting && $realtime - began < 4000);
    for (int p = 0; p < PORTS; p++)
      if (releases_left[p] > 0)
        error($sformatf("port %0d: %0d recorded events not released in replay", p, releases_left[p]));
    #200;
    if (u_memory.read_bytes != bytes)
      error($sformatf("replay read %0d bytes, REPLAY_LEN is %0d", u_memory.read_bytes, bytes));
    u_apb.expect_read(REG_LATE, 0);
    note("every recorded event released on its stamp");
    u_apb.write(REG_CTRL, 0);
  endtask

  // Split trace memory by the word headers' port index, in memory order
  task automatic collect_trace(longint unsigned base, longint unsigned bytes);
    for (int p = 0; p < PORTS; p++) begin
      trace[p].delete();
      trace_address[p].delete();
    end
    for (longint unsigned offset = 0; offset < bytes; offset += 32) begin
      logic [255:0] line;
      line = memory.exists((base + offset) >> 5) ? memory[(base + offset) >> 5] : '0;
      for (int h = 0; h < 2; h++) begin
        logic [127:0] word;
        word = line[128*h +: 128];
        if (word[7:0] == 8'h80)
          continue;
        trace[word[6:4]].push_back(word);
        trace_address[word[6:4]].push_back(base + offset + 16 * h);
      end
    end
  endtask

  // Decode the trace just written and plan every port's releases
  function automatic bit plan_all();
    for (int p = 0; p < PORTS; p++) begin
      if (!decode_port(p, 1))
        return 0;
      if (!plan_port(p))
        return 0;
    end
    return 1;
  endfunction

  // Pulse ev_start on every port once the queues are full, and again behind
  // each port's start record
  task automatic start_replay_clusters();
    #1000;
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    #(4 * slowest_port() + 1);
    for (int p = 0; p < PORTS; p++) begin
      wait_count(p, record_pulse[p] + 20);
      start_request[p] = 1;
    end
  endtask

  function automatic void replay_memory(longint unsigned bytes);
    u_memory.read_limit = bytes;
    u_memory.read_bytes = 0;
    u_memory.next_read = u_memory.region_base;
  endfunction

  // Replay a trace against its plan, every record on its stamp in the replay
  // epoch that its start record gives, and nothing else
  task automatic replay_planned(longint unsigned bytes, realtime limit);
    realtime began;
    realtime reported;
    bit waiting;
    collect_trace(u_memory.region_base, bytes);
    if (!plan_all()) begin
      error("bench: the trace cannot be planned for replay");
      return;
    end
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: %0d records to release, %0d of them optional, %0d ev_start pulses behind the first",
                     p, plan_left(p, 0), plan_left(p, 0) - plan_left(p, 1), plan_pulse_at[p].size()));
    replay_memory(bytes);
    u_memory.rresp_error_beats = error_beats;
    u_memory.rresp_errors_sent = 0;
    u_apb.write(REG_REPLAY_LEN, bytes);
    for (int p = 0; p < PORTS; p++) begin
      plan_epoch[p] = 0;
      plan_released[p] = 0;
      plan_dropped[p] = 0;
      plan_failed[p] = 0;
      plan_check[p] = 1;
    end
    u_apb.write(REG_CTRL, 2);
    note($sformatf("replay of %0d bytes, the ports fill", bytes));
    #1000;
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    note("every cluster at its first cycle zero");
    began = $realtime;
    reported = began;
    do begin
      #50;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (!plan_failed[p] && plan_left(p, 1) > 0)
          waiting = 1;
      if ($realtime - reported >= 1000) begin
        int left;
        left = 0;
        for (int p = 0; p < PORTS; p++)
          left += plan_left(p, 1);
        note($sformatf("%0d bytes read, %0d recorded records still to release", u_memory.read_bytes, left));
        reported = $realtime;
      end
    end while (waiting && $realtime - began < limit);
    for (int p = 0; p < PORTS; p++) begin
      if (!plan_failed[p] && plan_left(p, 1) > 0)
        error($sformatf("port %0d: %0d recorded records not released %0.1f ns after the first ev_start",
                        p, plan_left(p, 1), limit));
      note($sformatf("port %0d: %0d records released, %0d dropped", p, plan_released[p], plan_dropped[p]));
    end
  endtask

  task automatic replay_planned_end();
    u_apb.write(REG_CTRL, 0);
    #100;
    for (int p = 0; p < PORTS; p++)
      plan_check[p] = 0;
  endtask

  // Pulse rst_log_n while recording, and let every port lose its recent events
  task automatic pulse_log_reset(int cycles);
    for (int p = 0; p < PORTS; p++) begin
      allow_loss[p] = 1;
      keep_before[p] = count[p] > LOSS_WINDOW ? count[p] - LOSS_WINDOW : 0;
    end
    @(posedge clk_log);
    #0.3;
    rst_log_n = 0;
    repeat (cycles) @(posedge clk_log);
    #0.2;
    rst_log_n = 1;
    u_memory.resume_check = 1;
    note($sformatf("rst_log_n low for %0d clk_log cycles", cycles));
  endtask

  // Clear the last recording's words, so that the next one is checked alone.
  // Its levels open the next one.
  task automatic next_recording();
    for (int p = 0; p < PORTS; p++) begin
      trace[p].delete();
      stop_prefix[p] = 1;
      initial_irq[p] = ev_irq[p];
      initial_pins[p] = ev_pins[p];
    end
    u_memory.write_bytes = 0;
  endtask

  task automatic record_moderate(realtime length);
    start_recording();
    moderate_traffic();
    #(length);
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
  endtask


  // Constructed trace

  byte unsigned image_stream [$];
  int image_starts [$];
  logic [127:0] image_words [$];

  function automatic void put_record(logic [7:0] header, int delta_bytes, longint unsigned delta,
                                     int payload_bytes, logic [63:0] payload);
    image_starts.push_back(image_stream.size());
    image_stream.push_back(header);
    for (int i = 0; i < delta_bytes; i++)
      image_stream.push_back(8'(delta >> (8 * i)));
    for (int i = 0; i < payload_bytes; i++)
      image_stream.push_back(payload[8*i +: 8]);
  endfunction

  // Pack the stream into the port's words and keep at most the given number.
  // Each header gives the first record start in its word.
  function automatic void pack_image(int port, int kept);
    int words;
    words = (image_stream.size() + 14) / 15;
    if (kept < words)
      words = kept;
    for (int w = 0; w < words; w++) begin
      logic [127:0] word;
      int offset;
      offset = 0;
      foreach (image_starts[i])
        if (offset == 0 && image_starts[i] >= 15 * w && image_starts[i] < 15 * w + 15)
          offset = image_starts[i] - 15 * w + 1;
      word = '0;
      word[7:0] = {1'b0, 3'(port), 4'(offset)};
      for (int b = 0; b < 15 && 15 * w + b < image_stream.size(); b++)
        word[8 * (b + 1) +: 8] = image_stream[15 * w + b];
      image_words.push_back(word);
    end
    image_stream.delete();
    image_starts.delete();
  endfunction

  // Build port 3's stream cut inside its twelfth push, as a log reset leaves
  // it, and a new stream from a base record behind it. Returns the image's bytes.
  function automatic longint unsigned build_cut_image(longint unsigned base);
    image_words.delete();
    put_record(8'hBA, 0, 0, 8, 64'd100);
    put_record(8'h46, 1, 0, 4, 64'h0000_0000_0F0F_0001);
    put_record(8'h47, 1, 0, 4, 64'h0000_0000_A5A5_0002);
    for (int k = 0; k < 12; k++)
      put_record(8'h80 | 8'(k % FIFO_CHANNELS), 1, k == 0 ? 10 : 7, 8, 64'h3009_6000_0000_0000 | 64'(k));
    pack_image(3, 9);
    put_record(8'hBA, 0, 0, 8, 64'd900);
    put_record(8'h46, 1, 0, 4, 64'h0000_0000_0F0F_0003);
    put_record(8'h47, 1, 0, 4, 64'h0000_0000_A5A5_0002);
    for (int k = 0; k < 8; k++)
      put_record(8'h80 | 8'(k % FIFO_CHANNELS), 1, 5, 8, 64'hDCDD_3000_0000_0000 | 64'(k));
    put_record(8'h3F, 0, 0, 0, 0);
    pack_image(3, 16);
    if (image_words.size() % 2 != 0)
      image_words.push_back({120'h0, 8'h80});
    for (int i = 0; i < image_words.size(); i += 2)
      memory[(base + 16 * i) >> 5] = {image_words[i + 1], image_words[i]};
    return 16 * image_words.size();
  endfunction

  // Build port 7's stream cut on the word behind an event at stream byte 3,
  // whose paired sync record runs into that word, and a new stream behind it.
  // The 42 pushes ahead fill the replay buffer, so both words are in the
  // unpacker's window when it steps the pair. Returns the image's bytes.
  function automatic longint unsigned build_pair_cut_image(longint unsigned base);
    image_words.delete();
    put_record(8'hBA, 0, 0, 8, 64'd200);
    put_record(8'h46, 1, 0, 4, 64'h0000_0000_3C3C_0001);
    put_record(8'h47, 1, 0, 4, 64'h0000_0000_C3C3_0002);
    put_record(8'h46, 1, 2, 4, 64'h0000_0000_3C3C_0003);
    put_record(8'h47, 1, 1, 4, 64'h0000_0000_C3C3_0004);
    for (int k = 0; k < 42; k++)
      put_record(8'h80 | 8'(k % FIFO_CHANNELS), 1, 6, 8, 64'h7007_0000_0000_0000 | 64'(k));

    // Pair the push at byte 3 with a sync record that crosses the word end
    if (image_stream.size() % 15 != 3)
      error($sformatf("bench: port 7 push of the pair at stream byte %0d, expected 3",
                      image_stream.size() % 15));
    put_record(8'h83, 1, 5, 8, 64'h7007_0300_0000_0003);
    put_record(8'h88, 1, 2, 8, 64'h0000_0000_0002_0000);
    if (image_stream.size() % 15 == 0)
      error("bench: port 7 sync record of the pair ends on a word boundary");
    pack_image(7, image_stream.size() / 15);

    put_record(8'hBA, 0, 0, 8, 64'd900);
    put_record(8'h46, 1, 0, 4, 64'h0000_0000_3C3C_0005);
    put_record(8'h47, 1, 0, 4, 64'h0000_0000_C3C3_0004);
    for (int k = 0; k < 8; k++)
      put_record(8'h80 | 8'(k % FIFO_CHANNELS), 1, 5, 8, 64'h7007_9000_0000_0000 | 64'(k));
    put_record(8'h3F, 0, 0, 0, 0);
    pack_image(7, 16);
    if (image_words.size() % 2 != 0)
      image_words.push_back({120'h0, 8'h80});
    for (int i = 0; i < image_words.size(); i += 2)
      memory[(base + 16 * i) >> 5] = {image_words[i + 1], image_words[i]};
    return 16 * image_words.size();
  endfunction

  // Replay a constructed trace against its plan, then idle
  task automatic replay_image(longint unsigned bytes);
    longint unsigned bursts;
    error_beats.delete();
    replay_planned(bytes, 2000);
    bursts = u_memory.write_bursts;
    u_memory.region_check = 0;
    replay_planned_end();
    #200;
    u_memory.region_check = 1;
    if (u_memory.write_bursts != bursts)
      note($sformatf("%0d write bursts after the replay, which the run replay_stop_writes checks",
                     u_memory.write_bursts - bursts));
  endtask

  // Cut a recording with a port reset and then a log reset, and replay the
  // whole trace. Each prefix gives its whole records, then the new stream follows.
  task automatic run_replay_cut_stream();
    int cuts;
    run_rule = "a stream cut by a reset replays its whole records, then nothing until the new stream's base record";
    random_levels();
    period_port[1] = 1.3;
    period_port[4] = 2.0;
    period_port[6] = 1.6;
    bring_up();

    // Replay a constructed trace cut inside a record
    note("constructed trace: port 3 cut inside its twelfth push");
    configure(40'h00_3100_0000, 32'h0001_0000);
    replay_image(build_cut_image(40'h00_3100_0000));

    // Replay a constructed trace cut behind a pair at stream byte 3
    note("constructed trace: port 7 cut behind a push at stream byte 3 and its sync record");
    configure(40'h00_3200_0000, 32'h0001_0000);
    replay_image(build_pair_cut_image(40'h00_3200_0000));

    note("recording cut by a port reset and a log reset");
    next_recording();
    configure(40'h00_3000_0000, 32'h0004_0000);
    start_recording();
    moderate_traffic();

    // Give the reset ports dense traffic, so that a record straddles the last word granted
    for (int p = 2; p < PORTS; p += 3) begin
      push_permille[p] = 80;
      level_permille[p] = 40;
    end
    #500;
    reset_one_port(2, 30);
    reset_one_port(5, 9);
    #300;
    pulse_log_reset(50);
    wait_ready();
    #400;
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    cuts = 0;
    for (int p = 0; p < PORTS; p++)
      cuts += cut_records[p];
    note($sformatf("%0d records cut by the resets, %0d of them on port 2 and %0d on port 5, which were reset alone too",
                   cuts, cut_records[2], cut_records[5]));
    if (cuts == 0)
      error("bench: no reset cut a record, so the run shows nothing");
    replay_planned(u_memory.write_bytes, 4000);
    replay_planned_end();
  endtask

  // Answer one read beat in mid-trace with SLVERR. The replay still ends,
  // every port resumes at its next start record and nothing unrecorded is released.
  task automatic run_replay_read_error();
    longint unsigned bytes;
    longint unsigned error_address;
    logic [31:0] status;
    int polls;
    bit found;
    run_rule = "a read beat with an error response drops its words and the replay goes on to replay done";
    random_levels();
    period_port[3] = 1.4;
    period_port[5] = 2.5;
    bring_up();
    configure(40'h00_4000_0000, 32'h0004_0000);
    start_recording();
    moderate_traffic();
    #1200;
    note("a second ev_start on every port");
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    #1000;
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();

    // Pick a beat about a third into the trace that cuts no base or start record
    bytes = u_memory.write_bytes;
    collect_trace(u_memory.region_base, bytes);
    found = 0;
    error_address = u_memory.region_base + (bytes / 3 & ~longint'(31));
    for (int tries = 0; tries < 64 && !found; tries++) begin
      error_beats = '{error_address};
      if (plan_all())
        found = 1;
      else
        error_address += 32;
    end
    if (!found)
      error("bench: no beat near a third of the trace leaves every base and start record whole");
    note($sformatf("the read beat at %010x is answered with SLVERR", error_address));
    replay_planned(bytes, 4000);
    if (u_memory.rresp_errors_sent != 1)
      error($sformatf("bench: %0d beats answered with SLVERR, expected 1", u_memory.rresp_errors_sent));

    // Wait for replay done, which follows the last byte read
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (!status[12] && polls < 100);
    if (!status[12])
      error($sformatf("STATUS %08x: replay done not set, %0d of %0d bytes read, %0d ns after the first ev_start",
                      status, u_memory.read_bytes, bytes, 4000 + 30 * polls));
    else
      note($sformatf("replay done after %0d more reads of STATUS", polls));
    if (u_memory.read_bytes != bytes)
      error($sformatf("replay read %0d bytes, REPLAY_LEN is %0d", u_memory.read_bytes, bytes));
    if (!status[11])
      error($sformatf("STATUS %08x: AXI error not flagged after a read beat with SLVERR", status));
    replay_planned_end();
  endtask

  // Write idle in mid-replay, which must write nothing to trace memory
  task automatic run_replay_stop_writes();
    logic [255:0] image [longint unsigned];
    longint unsigned bytes;
    longint unsigned base;
    longint unsigned bursts;
    realtime began;
    int changed;
    run_rule = "trace memory holds the recording, and idle written in mid-replay writes nothing";
    random_levels();
    bring_up();
    base = 40'h00_5000_0000;
    configure(base, 32'h0001_0000);
    record_moderate(1000);
    bytes = u_memory.write_bytes;
    for (longint unsigned offset = 0; offset < bytes; offset += 32)
      image[(base + offset) >> 5] = memory[(base + offset) >> 5];

    // Stop while the ports fill, while they wait at the start record, and while they release
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        replay_unchecked[p] = 1;
      replay_memory(bytes);
      u_apb.write(REG_REPLAY_LEN, bytes);
      bursts = u_memory.write_bursts;
      u_memory.forbidden_reason = "after idle was written in mid-replay";
      u_memory.writes_forbidden = 1;
      u_apb.write(REG_CTRL, 2);
      began = $realtime;
      if (round == 0) begin
        #600;
      end else if (round == 1) begin
        #1000;
        for (int p = 0; p < PORTS; p++)
          start_request[p] = 1;
        #400;
      end else begin
        start_replay_clusters();
        #600;
      end
      u_apb.write(REG_CTRL, 0);
      note($sformatf("round %0d: idle written %0.1f ns into the replay, %0d bytes read", round,
                     $realtime - began, u_memory.read_bytes));
      #600;
      u_memory.writes_forbidden = 0;
      if (u_memory.write_bursts != bursts)
        error($sformatf("round %0d: %0d write bursts after idle was written in mid-replay, the last at %010x",
                        round, u_memory.write_bursts - bursts, u_memory.last_aw_address));
      // Put a changed beat back, so that each round is judged alone
      changed = 0;
      for (longint unsigned offset = 0; offset < bytes; offset += 32)
        if (memory[(base + offset) >> 5] != image[(base + offset) >> 5]) begin
          if (changed == 0)
            error($sformatf("round %0d: the recording's beat at %010x changed after the replay", round, base + offset));
          memory[(base + offset) >> 5] = image[(base + offset) >> 5];
          changed++;
        end
      note($sformatf("round %0d: %0d write bursts, %0d beats of the recording changed", round,
                     u_memory.write_bursts - bursts, changed));
      for (int p = 0; p < PORTS; p++)
        replay_unchecked[p] = 0;
    end
  endtask

  // Stop a replay early, then record in another region and replay that, which
  // must release exactly its own trace
  task automatic run_replay_after_stop();
    longint unsigned bytes;
    longint unsigned bursts;
    run_rule = "every replay starts in the free state and releases the records of its own trace";
    random_levels();
    bring_up();
    configure(40'h00_6000_0000, 32'h0001_0000);
    record_moderate(1000);
    bytes = u_memory.write_bytes;

    // Run the first replay 0.6 us past the second ev_start, then stop it
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 1;
    replay_memory(bytes);
    u_apb.write(REG_REPLAY_LEN, bytes);
    u_apb.write(REG_CTRL, 2);
    note("first replay");
    start_replay_clusters();
    #600;
    bursts = u_memory.write_bursts;
    u_memory.region_check = 0;
    u_apb.write(REG_CTRL, 0);
    note($sformatf("idle written in mid-replay, %0d of %0d bytes read", u_memory.read_bytes, bytes));
    #800;
    u_memory.region_check = 1;
    if (u_memory.write_bursts != bursts)
      note($sformatf("%0d write bursts after the stop, which the run replay_stop_writes checks",
                     u_memory.write_bursts - bursts));
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 0;

    note("second recording, in another region");
    next_recording();
    configure(40'h00_6100_0000, 32'h0001_0000);
    record_moderate(1000);
    replay_recording();
  endtask

  // Poll STATUS after each stop. The drain shows busy until the last beat is
  // in trace memory, and TRACE_COUNT read behind it is final.
  task automatic run_drain_busy();
    logic [31:0] status;
    logic [31:0] bytes;
    realtime idle_seen;
    realtime idle_written;
    int polls;
    run_rule = "STATUS shows the drain busy until the last beat is in trace memory, then TRACE_COUNT is final";
    random_levels();
    bring_up();
    for (int round = 0; round < 24; round++) begin
      // Change the port clocks only while every port is idle
      for (int p = 0; p < PORTS; p++) begin
        if (round % 4 == 0)
          period_port[p] = 4.0;
        else if (round % 4 == 1)
          period_port[p] = 1.0;
        else if (round % 4 == 2)
          period_port[p] = 1.0 + 0.25 * $urandom_range(12);
        else
          period_port[p] = 2.0 + 0.25 * $urandom_range(8);
        port_period[p] = period_port[p];
      end
      next_recording();
      configure(40'h00_7000_0000 + 40'h10_0000 * round, 32'h0001_0000);
      start_recording();
      for (int p = 0; p < PORTS; p++) begin
        push_permille[p] = $urandom_range(60, 5);
        level_permille[p] = $urandom_range(20);
        random_traffic[p] = 1;
      end
      #(100 + $urandom_range(200));
      stop_recording();
      idle_written = $realtime;

      // Poll from the end of the idle write
      repeat (round / 4 % 3) @(posedge clk_apb);
      polls = 0;
      do begin
        u_apb.read(REG_STATUS, status);
        polls++;
        if (polls == 2)
          traffic_off();
      end while (status[10] && polls < 200);
      idle_seen = u_apb.sample_time;
      u_apb.read(REG_TRACE_COUNT, bytes);
      traffic_off();
      #200;
      if (status[10])
        error($sformatf("round %0d: drain still busy after %0d reads of STATUS", round, polls));
      if (u_memory.last_write_time > idle_seen)
        error($sformatf("round %0d: STATUS read %08x (drain idle) at %0.1f ns, a beat was written at %0.1f ns",
                        round, status, idle_seen, u_memory.last_write_time));
      if (bytes != (u_memory.write_bytes & 32'hFFFF_FFE0))
        error($sformatf("round %0d: TRACE_COUNT read after the drain went idle is %0d, trace memory received %0d bytes",
                        round, bytes, u_memory.write_bytes));
      note($sformatf("round %0d: drain idle after %0d reads of STATUS, TRACE_COUNT %0d, last beat %0.1f ns before, written %0.1f ns after idle",
                     round, polls, bytes, idle_seen - u_memory.last_write_time, u_memory.last_write_time - idle_written));
      check_streams(0);
      check_trace_count();
    end
  endtask

  // Pulse rst_log_n for a few cycles inside one clk_apb cycle
  task automatic short_log_reset(int cycles);
    @(posedge clk_apb);
    #1;
    pulse_log_reset(cycles);
  endtask

  // Reset the log for 3 clk_log cycles in record and in replay, with no CTRL
  // write behind it
  task automatic run_reset_log_short();
    longint unsigned words;
    longint unsigned cycles;
    longint unsigned fillers;
    longint unsigned length;
    logic [31:0] status;
    int polls;
    run_rule = "after a log reset of at least two cycles the log domain takes the mode again and resumes";
    random_levels();
    bring_up();
    configure(40'h00_9000_0000, 32'h0004_0000);
    start_recording();
    moderate_traffic();
    #500;
    short_log_reset(3);
    wait_ready();

    // Measure the log rate with every channel of every port active each cycle
    note("every channel of every port active each cycle");
    for (int p = 0; p < PORTS; p++) begin
      push_permille[p] = 1000;
      level_permille[p] = 1000;
    end
    repeat (400) @(posedge clk_log);
    words = u_memory.write_words;
    cycles = log_cycles;
    repeat (1000) @(posedge clk_log);
    words = u_memory.write_words - words;
    cycles = log_cycles - cycles;
    note($sformatf("log takes %0d words a kcycle after the log reset", words * 1000 / cycles));
    if (words * 1000 / cycles < 1950)
      error($sformatf("log takes %0d words a kcycle after a log reset of 3 cycles, expected 2000 while recording",
                      words * 1000 / cycles));

    // Look for fillers over two quiet spells, one word apart
    traffic_off();
    fillers = u_memory.filler_words;
    #300;
    lone_cycle[0] = count[0] + 4;
    #300;
    lone_cycle[0] = 0;
    if (u_memory.filler_words != fillers)
      error($sformatf("%0d filler words written into the recording after a log reset of 3 cycles",
                      u_memory.filler_words - fillers));
    moderate_traffic();
    #300;
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();

    // Replay the first 8 KiB, and reset the log while it is read
    length = 32'h0000_2000;
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 1;
    replay_memory(length);
    u_apb.write(REG_REPLAY_LEN, length);
    u_apb.write(REG_CTRL, 2);
    while (u_memory.read_bytes < 2048)
      @(posedge clk_log);
    short_log_reset(3);
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (!status[12] && polls < 100);
    if (!status[12] || u_memory.read_bytes != length)
      error($sformatf("STATUS %08x: replay not done %0d ns after a log reset of 3 cycles, %0d of %0d bytes read",
                      status, 30 * polls, u_memory.read_bytes, length));
    else
      note($sformatf("replay done %0d reads of STATUS after the log reset", polls));
    u_apb.write(REG_CTRL, 0);
    #100;
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 0;
  endtask

  // Write a new region in mid-recording, reset the log, then send record
  // again. Every beat stays in the region taken when the recording started.
  task automatic run_record_region_held();
    run_rule = "a recording writes only the region taken when it started";
    random_levels();
    bring_up();
    configure(40'h00_0020_0000, 32'h0004_0000);
    start_recording();
    moderate_traffic();
    #1000;
    note("TRACE_BASE 0x4000000 and TRACE_SIZE 512 written for the next recording");
    u_apb.write(REG_TRACE_BASE_LO, 32'h0400_0000);
    u_apb.write(REG_TRACE_BASE_HI, 32'h0000_0000);
    u_apb.write(REG_TRACE_SIZE, 32'h0000_0200);
    #100;
    pulse_log_reset(60);
    wait_ready();
    #600;
    note("record written to CTRL again");
    u_apb.write(REG_CTRL, 1);
    #600;
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
  endtask

  // rst_apb_n alone: registers to reset values, recording stops
  task automatic run_reset_apb();
    logic [31:0] data;
    random_levels();
    bring_up();
    configure(40'h02_0000_0000, 32'h0001_0000);
    u_apb.write(REG_REPLAY_LEN, 32'h0000_1000);
    start_recording();
    moderate_traffic();

    // Pulse ev_start four times, for the read beats of the replay below
    repeat (4) begin
      #160;
      for (int p = 0; p < PORTS; p++)
        start_request[p] = 1;
    end
    #160;
    for (int p = 0; p < PORTS; p++) begin
      stop_prefix[p] = 1;
      stop_cycle[p] = count[p];
    end
    @(posedge clk_apb);
    #1;
    rst_apb_n = 0;
    u_memory.region_check = 0;
    note("rst_apb_n asserted");
    repeat (3) @(posedge clk_apb);
    #1;
    rst_apb_n = 1;
    u_apb.read(REG_CTRL, data, 0, -1);
    note("rst_apb_n released, CTRL read in the first cycle");
    if (data != 0)
      error($sformatf("CTRL reads %08x in the first cycle after rst_apb_n, expected 0", data));
    u_apb.expect_read(REG_TRACE_BASE_LO, 0);
    u_apb.expect_read(REG_TRACE_BASE_HI, 0);
    u_apb.expect_read(REG_TRACE_SIZE, 0);
    u_apb.expect_read(REG_REPLAY_LEN, 0);
    #200;
    for (int p = 0; p < PORTS; p++)
      stop_latest[p] = count[p];
    #300;
    traffic_off();
    wait_drained();
    check_streams(0);
    u_apb.expect_read(REG_CTRL, 0);
    replay_whole_before_error(40'h02_0000_0000, 32'h0001_0000);
    reset_apb_busy_links();
  endtask

  // Tell whether the port's last word ahead of a beat ends with a whole event record
  // The unpacker steps over that record as it leaves the word, so a cut at
  // the port's next word finds it in flight, and the port must release it.
  function automatic bit ends_with_word(int port, longint unsigned error_address);
    int w;
    int b;
    logic [127:0] word;
    w = -1;
    foreach (trace_address[port][i])
      if (trace_address[port][i] < error_address)
        w = i;
    if (w < 0 || w + 1 >= trace[port].size() || trace_address[port][w + 1] < error_address + 32)
      return 0;
    word = trace[port][w];
    b = int'(word[3:0]);
    if (b == 0)
      return 0;
    while (b < 16) begin
      logic [7:0] header;
      int length;
      header = word[8*b +: 8];
      length = record_length(header);
      if (length == 0 || int'(header[3:0]) == KIND_PAD)
        return 0;
      if (b + length == 16)
        return int'(header[3:0]) <= CH_PINS;
      b += length;
    end
    return 0;
  endfunction

  // Replay the recording with a read beat answered with SLVERR between each two start records
  // Each beat goes where the most ports not yet covered end their last word
  // ahead of it with a whole event record. A start record of every port lies
  // between two beats, so each port meets every beat with its stream in step.
  // No beat goes ahead of the second start records: until the ports wait at
  // their first one, an unpacker can leave a word before the next has
  // arrived, and the record ahead of the cut is then no longer in flight.
  task automatic replay_whole_before_error(logic [39:0] base, logic [31:0] size);
    longint unsigned bytes;
    longint unsigned starts_first [PORTS][$];
    longint unsigned starts_last [PORTS][$];
    logic [7:0] covered;
    int windows;
    logic [31:0] status;
    int polls;
    configure(base, size);
    bytes = u_memory.write_bytes;
    collect_trace(base, bytes);
    error_beats.delete();
    if (!plan_all()) begin
      error("bench: the recording cannot be planned for replay");
      return;
    end

    // Find every port's start records
    windows = 1000;
    for (int p = 0; p < PORTS; p++) begin
      foreach (decoded[p][i])
        if (decoded[p][i].kind == KIND_START) begin
          starts_first[p].push_back(trace_address[p][decoded_first[p][i]]);
          starts_last[p].push_back(trace_address[p][decoded_last[p][i]]);
        end
      if (starts_first[p].size() < windows)
        windows = starts_first[p].size();
    end

    // Pick one beat between each two start records of every port
    covered = 0;
    for (int k = 1; k < windows; k++) begin
      longint unsigned lower;
      longint unsigned upper;
      longint unsigned chosen;
      logic [7:0] chosen_ports;
      int best;
      lower = 0;
      upper = base + bytes;
      for (int p = 0; p < PORTS; p++) begin
        if ((starts_last[p][k] & ~longint'(31)) + 32 > lower)
          lower = (starts_last[p][k] & ~longint'(31)) + 32;
        if (k + 1 < windows && (starts_first[p][k + 1] & ~longint'(31)) < upper)
          upper = starts_first[p][k + 1] & ~longint'(31);
      end
      best = 0;
      chosen = 0;
      chosen_ports = 0;
      for (longint unsigned address = lower; address < upper; address += 32) begin
        logic [7:0] ports;
        int gain;
        gain = 0;
        for (int p = 0; p < PORTS; p++) begin
          ports[p] = ends_with_word(p, address);
          gain += ports[p] && !covered[p];
        end
        if (gain > best) begin
          best = gain;
          chosen = address;
          chosen_ports = ports;
        end
      end
      if (best > 0) begin
        error_beats.push_back(chosen);
        covered |= chosen_ports;
        note($sformatf("the read beat at %010x is answered with SLVERR, ports %08b end their word ahead of it with a whole event record",
                       chosen, chosen_ports));
      end
    end
    if (error_beats.size() == 0) begin
      error("bench: no beat follows a whole event record at the end of a word on any port");
      return;
    end
    if (covered != 8'hFF)
      note($sformatf("ports %08b meet no beat behind a whole event record at the end of a word", ~covered));
    replay_planned(bytes, 3000);
    if (u_memory.rresp_errors_sent != error_beats.size())
      error($sformatf("bench: %0d beats answered with SLVERR, expected %0d", u_memory.rresp_errors_sent,
                      error_beats.size()));
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (!status[12] && polls < 100);
    if (!status[12])
      error($sformatf("STATUS %08x: replay done not set after read beats with SLVERR", status));
    if (!status[11])
      error($sformatf("STATUS %08x: AXI error not flagged after read beats with SLVERR", status));
    replay_planned_end();
  endtask

  `include "tb/wl_tb_release_runs.svh"
  `include "tb/wl_tb_rate_runs.svh"
  `include "tb/wl_tb_burst_runs.svh"
  `include "tb/wl_tb_full_rate_runs.svh"

  // Run selection
  initial begin
    real period;
    for (int p = 0; p < PORTS; p++) begin
      rst_port_n[p] = 0;
      period_port[p] = 1.0;
      initial_irq[p] = 0;
      initial_pins[p] = 0;
      vector_traffic[p] = 0;
      use_vectors[p] = 0;
      random_traffic[p] = 0;
      push_permille[p] = 0;
      level_permille[p] = 0;
      sync_ties[p] = 0;
      burst_channel[p] = 0;
      burst_left[p] = 0;
      steady_period[p] = 0;
      lone_cycle[p] = 0;
      group_period[p] = 0;
      overrun_left[p] = 0;
      overrun_loss[p] = 0;
      overrun_epoch[p] = 0;
      overrun_first[p] = 0;
      overrun_last[p] = 0;
      start_request[p] = 0;
      plan_check[p] = 0;
      replay_unchecked[p] = 0;
      plan_epoch[p] = 0;
      plan_failed[p] = 0;
      cut_records[p] = 0;
      replay_check[p] = 0;
      replay_from_trace[p] = 0;
      replay_pulse_target[p] = 1;
      throttle_expected[p] = 0;
      backlog_check[p] = 0;
      started[p] = 0;
      count[p] = 0;
      epoch[p] = 0;
      record_epoch[p] = 0;
      reset_unaligned[p] = 0;
      throttle_cycles[p] = 0;
      burst_throttled[p] = 0;
      accepted[p] = 0;
      releases_left[p] = 0;
      lost_events[p] = 0;
      allow_loss[p] = 0;
      keep_before[p] = 0;
      stop_prefix[p] = 0;
      stop_cycle[p] = 0;
      stop_latest[p] = 0;
      record_request[p] = 0;
      record_pulse[p] = 0;
    end
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "record";
    if ($value$plusargs("period_ns=%f", period))
      period_log = period;
    note($sformatf("clk_log period %0.3f ns", period_log));
    case (test_name)
      "record": run_record();
      "axi_apb": run_axi_apb();
      "replay": run_replay("replay_sparse_behind_burst", 1);
      "replay_dvfs": run_replay("replay_dvfs_all_ports", 0);
      "replay_unpack": run_replay("replay_unpack_positions", 0);
      "replay_cut_stream": run_replay_cut_stream();
      "replay_read_error": run_replay_read_error();
      "replay_stop_writes": run_replay_stop_writes();
      "replay_after_stop": run_replay_after_stop();
      "drain_busy": run_drain_busy();
      "reset_log_short": run_reset_log_short();
      "record_region_held": run_record_region_held();
      "workload": run_workload();
      "reset_port": run_reset_port();
      "reset_log": run_reset_log();
      "reset_tb": run_reset_tb();
      "reset_apb": run_reset_apb();
      "record_stop": run_record_stop();
      "replay_empty_segment": run_replay_empty_segment();
      "replay_start_behind": run_replay_start_behind();
      "replay_lookahead": run_replay_lookahead();
      "replay_burst_groups": run_replay_burst_groups();
      "replay_after_stamp_zero": run_replay_after_stamp_zero();
      "replay_segments": run_replay_segments();
      "reset_port_release": run_reset_port_release();
      "release_hold": run_release_hold();
      "replay_log_rate": run_replay_log_rate();
      "replay_busy_link": run_replay_busy_link();
      "replay_paced_bursts": run_replay_paced_bursts();
      "replay_paced_bursts_long": run_replay_paced_bursts_long();
      "replay_after_apb_reset": run_replay_after_apb_reset();
      "replay_long_burst": run_replay_long_burst();
      "replay_sync_behind_fifo": run_replay_sync_behind_fifo();
      "replay_full_rate": run_replay_full_rate();
      default: error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
