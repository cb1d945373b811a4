// Full-rate replay run

  localparam int SEED_FULL_RATE = 40_101;
  localparam int FULL_RATE_RECORD_NS = 6000;
  localparam int FULL_RATE_SECOND_ZERO_NS = 1800;
  localparam int FULL_RATE_PUSH_PERMILLE = 150;
  localparam int FULL_RATE_LEVEL_PERMILLE = 30;
  localparam int FULL_RATE_WINDOW_CYCLES = 300;
  localparam int FULL_RATE_MIN_LOG_RATE = 1800;

  // The queues fill in about 1,100 log cycles plus the read latency, and the
  // records ahead of the start records add a few more. The wait is kept well
  // above that, so that every queue is full at the first ev_start.
  localparam real FULL_RATE_FILL_NS = 3600.0;

  typedef struct {
    int pulse;
    longint unsigned stamp;
    logic [63:0] value;
    bit overdue;
  } due_release_t;

  due_release_t recorded_due [PORTS][8][$];
  bit full_rate_on [PORTS];
  int replay_pulses_seen [PORTS];
  longint unsigned replay_count [PORTS];
  longint unsigned replay_edges [PORTS];
  longint unsigned pulse_edges [PORTS][$];
  longint unsigned pulse_gaps [PORTS][$];
  logic [31:0] level_shown [PORTS][2];
  int released_checked [PORTS];
  int released_late [PORTS];
  longint unsigned latest_by [PORTS];
  bit overdue_reported [PORTS];

  // Drain reads in windows of the replay
  bit read_window_on = 0;
  longint unsigned read_words_total = 0;
  longint unsigned read_cycles_total = 0;
  longint unsigned window_words = 0;
  longint unsigned window_cycles = 0;
  longint unsigned busiest_words = 0;
  longint unsigned busiest_start = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      full_rate_on[p] = 0;
      replay_pulses_seen[p] = 0;
      released_checked[p] = 0;
      released_late[p] = 0;
      latest_by[p] = 0;
      overdue_reported[p] = 0;
    end

  function automatic string channel_text(int c);
    if (c == CH_IRQ)
      return "interrupt level";
    if (c == CH_PINS)
      return "pin level";
    return $sformatf("push on FIFO %0d", c);
  endfunction

  // Score one release against the recorded record at the head of its channel
  function automatic void score_release(int port, int c, due_release_t head);
    longint unsigned due_edge;
    released_checked[port]++;
    if (head.pulse > replay_pulses_seen[port]) begin
      error($sformatf("port %0d: %s stamped %0d in segment %0d released before that segment began", port,
                      channel_text(c), head.stamp, head.pulse - 1));
      return;
    end
    due_edge = pulse_edges[port][head.pulse - 1] + head.stamp;
    if (replay_edges[port] < due_edge) begin
      error($sformatf("port %0d: %s stamped %0d in segment %0d released %0d cycles early", port, channel_text(c),
                      head.stamp, head.pulse - 1, due_edge - replay_edges[port]));
    end else if (replay_edges[port] > due_edge) begin
      released_late[port]++;
      if (replay_edges[port] - due_edge > latest_by[port])
        latest_by[port] = replay_edges[port] - due_edge;
    end
  endfunction

  // Compare every release after the first cycle zero with the recorded events
  function automatic void check_full_rate(int port);
    if (replay_pulses_seen[port] < 2) begin
      if (rp_push[port] != 0)
        error($sformatf("port %0d: rp_push %02x before the cluster's cycle zero, where the recording holds no push",
                        port, rp_push[port]));
      return;
    end

    for (int c = 0; c < FIFO_CHANNELS; c++)
      if (rp_push[port][c]) begin
        if (recorded_due[port][c].size() == 0) begin
          error($sformatf("port %0d: rp_push[%0d] at cycle %0d of segment %0d, no recorded push of that FIFO is left",
                          port, c, replay_count[port], replay_pulses_seen[port] - 1));
        end else begin
          due_release_t head;
          head = recorded_due[port][c].pop_front();
          if (rp_data[port][64*c +: 64] != head.value)
            error($sformatf("port %0d: rp_data lane %0d is %016x, the push stamped %0d in segment %0d holds %016x",
                            port, c, rp_data[port][64*c +: 64], head.stamp, head.pulse - 1, head.value));
          score_release(port, c, head);
        end
      end

    // A late level record can be overtaken by the next one of its channel in the same cycle
    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      value = c == CH_IRQ ? rp_irq[port] : rp_pins[port];
      if (value != level_shown[port][c - CH_IRQ]) begin
        while (recorded_due[port][c].size() > 1 && recorded_due[port][c][0].overdue &&
               recorded_due[port][c][0].value[31:0] != value)
          score_release(port, c, recorded_due[port][c].pop_front());
        if (recorded_due[port][c].size() == 0 || recorded_due[port][c][0].value[31:0] != value)
          error($sformatf("port %0d: %s changed to %08x at cycle %0d of segment %0d, the recording gives %s", port,
                          c == CH_IRQ ? "rp_irq" : "rp_pins", value, replay_count[port],
                          replay_pulses_seen[port] - 1,
                          recorded_due[port][c].size() > 0 ? $sformatf("%08x next", recorded_due[port][c][0].value[31:0])
                                                           : "no further change"));
        if (recorded_due[port][c].size() > 0)
          score_release(port, c, recorded_due[port][c].pop_front());
        level_shown[port][c - CH_IRQ] = value;
      end
    end

    // Report the first record of the port that misses its edge
    for (int c = 0; c < 8; c++)
      if (recorded_due[port][c].size() > 0 && !recorded_due[port][c][0].overdue &&
          (recorded_due[port][c][0].pulse < replay_pulses_seen[port] ||
           (recorded_due[port][c][0].pulse == replay_pulses_seen[port] &&
            recorded_due[port][c][0].stamp < replay_count[port]))) begin
        recorded_due[port][c][0].overdue = 1;
        if (!overdue_reported[port])
          error($sformatf("port %0d: %s stamped %0d in segment %0d not released on its edge (%016x)", port,
                          channel_text(c), recorded_due[port][c][0].stamp, recorded_due[port][c][0].pulse - 1,
                          recorded_due[port][c][0].value));
        overdue_reported[port] = 1;
      end
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_full_rate_monitor
    always @(posedge clk_port[p])
      if (full_rate_on[p] && rst_port_n[p]) begin
        replay_edges[p]++;
        if (ev_start[p]) begin
          replay_pulses_seen[p]++;
          replay_count[p] = 0;
          pulse_edges[p].push_back(replay_edges[p]);

          // Check the levels at the recording's cycle zero, from which the changes are counted
          if (replay_pulses_seen[p] == 2) begin
            if (rp_irq[p] != initial_irq[p] || rp_pins[p] != initial_pins[p])
              error($sformatf("port %0d: levels %08x %08x at cycle zero, the recording started with %08x %08x", p,
                              rp_irq[p], rp_pins[p], initial_irq[p], initial_pins[p]));
            level_shown[p][0] = rp_irq[p];
            level_shown[p][1] = rp_pins[p];
          end
        end else begin
          replay_count[p]++;
        end
        check_full_rate(p);
      end

    // Pulse each later ev_start at the count that the recording sampled it
    always @(negedge clk_port[p])
      if (full_rate_on[p] && replay_pulses_seen[p] > 0 && replay_pulses_seen[p] <= pulse_gaps[p].size() &&
          replay_count[p] + 2 == pulse_gaps[p][replay_pulses_seen[p] - 1])
        start_request[p] = 1;
  end

  always @(posedge clk_log)
    if (read_window_on) begin
      if (axi_rvalid && axi_rready) begin
        window_words += 2;
        read_words_total += 2;
      end
      window_cycles++;
      read_cycles_total++;
      if (window_cycles == FULL_RATE_WINDOW_CYCLES) begin
        if (window_words > busiest_words) begin
          busiest_words = window_words;
          busiest_start = read_cycles_total - window_cycles;
        end
        window_words = 0;
        window_cycles = 0;
      end
    end

  // Load each port's recorded events as releases, one segment for each cycle zero
  function automatic int load_recorded_due(int port);
    int loaded;
    loaded = 0;
    for (int c = 0; c < 8; c++)
      recorded_due[port][c].delete();
    foreach (pushed[port][i])
      if (pushed[port][i].epoch >= record_epoch[port]) begin
        due_release_t r;
        r.pulse = 2 + pushed[port][i].epoch - record_epoch[port];
        r.stamp = pushed[port][i].stamp;
        r.value = pushed[port][i].value;
        r.overdue = 0;
        recorded_due[port][pushed[port][i].channel].push_back(r);
        loaded++;
      end
    pulse_gaps[port].delete();
    for (int e = record_epoch[port]; e <= epoch[port]; e++)
      pulse_gaps[port].push_back(start_edge[port][e]);
    pulse_edges[port].delete();
    replay_pulses_seen[port] = 0;
    replay_count[port] = 0;
    replay_edges[port] = 0;
    released_checked[port] = 0;
    released_late[port] = 0;
    latest_by[port] = 0;
    overdue_reported[port] = 0;
    return loaded;
  endfunction

  function automatic int due_left(int port);
    int left;
    left = 0;
    for (int c = 0; c < 8; c++)
      left += recorded_due[port][c].size();
    return left;
  endfunction

  // Eight ports at 1.0 GHz record at the log's full rate with two cycle zeros,
  // and the recording is replayed with the recorded ev_start pulses
  task automatic run_replay_full_rate();
    longint unsigned words;
    longint unsigned cycles;
    longint unsigned bytes;
    logic [31:0] late_ports;
    logic [31:0] status;
    realtime began;
    int seed;
    int length;
    int throttled;
    int loaded;
    int checked;
    int late;
    int worst;
    int polls;
    bit waiting;
    rule_name = "every record of a full-rate recording with two cycle zeros on its stamp with sts_late clear";
    seed = setting("seed", SEED_FULL_RATE);
    length = setting("record_ns", FULL_RATE_RECORD_NS);
    if (length < FULL_RATE_SECOND_ZERO_NS + 500)
      error($sformatf("bench: a recording of %0d ns ends before its second cycle zero", length));
    void'($urandom(seed));
    random_levels();
    bring_up();
    configure(40'h00_6800_0000, 32'h0004_0000);
    start_recording();

    // Push every FIFO with probability 0.15 and change each level with 0.03, every cycle
    note($sformatf("seed %0d: eight ports at FIFO 0.15 and levels 0.03 a cycle for %0d ns", seed, length));
    throttled = 0;
    for (int p = 0; p < PORTS; p++) begin
      throttled -= throttle_cycles[p];
      push_permille[p] = FULL_RATE_PUSH_PERMILLE;
      level_permille[p] = FULL_RATE_LEVEL_PERMILLE;
      random_traffic[p] = 1;
    end

    // Measure the log rate from 300 log cycles in to 100 ns before the stop
    repeat (300) @(posedge clk_log);
    words = u_memory.write_words;
    cycles = log_cycles;
    #(FULL_RATE_SECOND_ZERO_NS - 333);
    note("a second cycle zero on every port");
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    #(length - FULL_RATE_SECOND_ZERO_NS - 100);
    words = u_memory.write_words - words;
    cycles = log_cycles - cycles;
    for (int p = 0; p < PORTS; p++)
      throttled += throttle_cycles[p];
    close_recording("full_rate", words, cycles);
    $display("FIGURE full_rate_throttled_port_cycles %0d", throttled);
    if (words * 1000 / cycles < FULL_RATE_MIN_LOG_RATE)
      error($sformatf("bench: the recording logs only %0d words a kcycle, so it does not load the replay at full rate",
                      words * 1000 / cycles));

    // Arm the checks with every recorded event as a release
    loaded = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (epoch[p] != record_epoch[p] + 1)
        error($sformatf("bench: port %0d recorded %0d cycle zeros, expected 2", p, epoch[p] - record_epoch[p] + 1));
      loaded += load_recorded_due(p);
      replay_unchecked[p] = 1;
      full_rate_on[p] = 1;
    end
    $display("FIGURE full_rate_records_recorded %0d", loaded);

    // Replay with the recorded ev_start pulses: the first on every port at once, as recorded
    bytes = u_memory.write_bytes;
    note($sformatf("replay of the %0d bytes just recorded, ev_start %0.0f ns after the CTRL write", bytes,
                   FULL_RATE_FILL_NS));
    replay_memory(bytes);
    u_apb.write(REG_REPLAY_LEN, bytes);
    u_apb.write(REG_CTRL, 2);
    #(FULL_RATE_FILL_NS);
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;

    // Measure the drain's reads from the first cycle zero on
    waiting = 1;
    while (waiting) begin
      @(posedge clk_log);
      for (int p = 0; p < PORTS; p++)
        if (replay_pulses_seen[p] >= 2)
          waiting = 0;
    end
    read_window_on = 1;
    note("first cycle zero of the replay");

    // Wait for every recorded record, late ones included
    began = $realtime;
    do begin
      #50;
      if (u_memory.read_bytes >= bytes && u_memory.ar_queue.size() == 0)
        read_window_on = 0;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (due_left(p) > 0)
          waiting = 1;
    end while (waiting && $realtime - began < 2.0 * length + 1000.0);
    read_window_on = 0;

    // Summarize the releases
    checked = 0;
    late = 0;
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (replay_pulses_seen[p] != pulse_gaps[p].size() + 1)
        error($sformatf("bench: port %0d saw %0d ev_start pulses in replay, expected %0d", p, replay_pulses_seen[p],
                        pulse_gaps[p].size() + 1));
      if (due_left(p) > 0)
        error($sformatf("port %0d: %0d recorded records not released in replay", p, due_left(p)));
      note($sformatf("port %0d: %0d releases checked, %0d late by up to %0d cycles", p, released_checked[p],
                     released_late[p], latest_by[p]));
      checked += released_checked[p];
      late += released_late[p];
      if (latest_by[p] > worst)
        worst = latest_by[p];
    end
    if (checked != loaded)
      error($sformatf("%0d of %0d recorded records compared in replay", checked, loaded));
    if (late > 0)
      error($sformatf("%0d of %0d records released late, by up to %0d cycles", late, checked, worst));
    $display("FIGURE full_rate_records_checked %0d", checked);
    $display("FIGURE full_rate_records_late %0d", late);
    $display("FIGURE full_rate_worst_late_cycles %0d", worst);
    $display("FIGURE full_rate_replay_read_words_per_kcycle %0d", read_words_total * 1000 / read_cycles_total);
    $display("FIGURE full_rate_replay_read_words_per_kcycle_busiest %0d", busiest_words * 1000 /
                                                                        FULL_RATE_WINDOW_CYCLES);
    note($sformatf("busiest window of %0d log cycles starts %0d cycles after the first cycle zero",
                   FULL_RATE_WINDOW_CYCLES, busiest_start));

    // Check the status once every byte is read
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      polls++;
    end while (!status[12] && polls < 100);
    if (!status[12])
      error($sformatf("STATUS %08x: replay not done", status));
    if (u_memory.read_bytes != bytes)
      error($sformatf("replay read %0d bytes, REPLAY_LEN is %0d", u_memory.read_bytes, bytes));
    u_apb.read(REG_LATE, late_ports);
    $display("FIGURE full_rate_late_ports %0d", $countones(late_ports[7:0]));
    if (late_ports != 0)
      error($sformatf("LATE reads %02x after the replay", late_ports));

    u_apb.write(REG_CTRL, 0);
    #100;
    for (int p = 0; p < PORTS; p++) begin
      full_rate_on[p] = 0;
      replay_unchecked[p] = 0;
    end
    finish_rule();
  endtask
