// Long burst runs

  localparam int LONG_BURST_NS = 40_000;
  localparam int SYNC_BEHIND_FIFO_LAST = 10_240;

  // Releases against their stamps, measured apart from the checks
  bit watch_on [PORTS];
  int watch_pulse [PORTS];
  int watch_pulses [PORTS];
  longint unsigned watch_count [PORTS];
  stamped_t watch_due [PORTS][8][$];
  logic [31:0] watch_irq [PORTS];
  logic [31:0] watch_pins [PORTS];
  int watch_expected [PORTS];
  int watch_checked [PORTS];
  int watch_late [PORTS];
  int watch_early [PORTS];
  longint unsigned watch_first_late [PORTS];
  longint watch_most_late [PORTS];

  initial
    for (int p = 0; p < PORTS; p++)
      watch_on[p] = 0;

  // Start measuring from the given ev_start of the next replay
  function automatic void watch_arm(int port, int pulse);
    watch_pulse[port] = pulse;
    watch_pulses[port] = 0;
    watch_count[port] = 0;
    watch_irq[port] = rp_irq[port];
    watch_pins[port] = rp_pins[port];
    watch_expected[port] = 0;
    for (int c = 0; c < 8; c++)
      watch_expected[port] += watch_due[port][c].size();
    watch_checked[port] = 0;
    watch_late[port] = 0;
    watch_early[port] = 0;
    watch_first_late[port] = 0;
    watch_most_late[port] = 0;
    watch_on[port] = 1;
  endfunction

  function automatic int watch_left(int port);
    int left;
    left = 0;
    for (int c = 0; c < 8; c++)
      left += watch_due[port][c].size();
    return left;
  endfunction

  function automatic void watch_offset(int port, stamped_t due);
    longint offset;
    offset = longint'(watch_count[port]) - longint'(due.stamp);
    watch_checked[port]++;
    if (offset > 0) begin
      if (watch_late[port] == 0)
        watch_first_late[port] = due.stamp;
      watch_late[port]++;
      if (offset > watch_most_late[port])
        watch_most_late[port] = offset;
    end else if (offset < 0) begin
      watch_early[port]++;
    end
  endfunction

  // A level record of the level already shown changes nothing, so it is passed over
  function automatic void watch_releases(int port);
    for (int c = 0; c < FIFO_CHANNELS; c++)
      if (rp_push[port][c] && watch_due[port][c].size() > 0)
        watch_offset(port, watch_due[port][c].pop_front());
    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      logic [31:0] shown;
      value = c == CH_IRQ ? rp_irq[port] : rp_pins[port];
      shown = c == CH_IRQ ? watch_irq[port] : watch_pins[port];
      while (watch_due[port][c].size() > 0 && watch_due[port][c][0].value[31:0] == shown) begin
        void'(watch_due[port][c].pop_front());
        watch_checked[port]++;
      end
      if (value != shown && watch_due[port][c].size() > 0 && watch_due[port][c][0].value[31:0] == value)
        watch_offset(port, watch_due[port][c].pop_front());
    end
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_watch
    always @(posedge clk_port[p])
      if (rst_port_n[p] && watch_on[p]) begin
        if (ev_start[p]) begin
          watch_pulses[p]++;
          watch_count[p] = 0;
        end else begin
          watch_count[p]++;
        end
        if (watch_pulses[p] == watch_pulse[p])
          watch_releases(p);
        watch_irq[p] = rp_irq[p];
        watch_pins[p] = rp_pins[p];
      end
  end

  // Print what the watch measured and fail on a late, early or unseen record
  task automatic watch_report(string name, logic [31:0] late_register);
    int expected;
    int checked;
    int late;
    int early;
    longint most;
    bit first_known;
    longint unsigned first;
    expected = 0;
    checked = 0;
    late = 0;
    early = 0;
    most = 0;
    first_known = 0;
    first = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!watch_on[p])
        continue;
      expected += watch_expected[p];
      checked += watch_checked[p];
      late += watch_late[p];
      early += watch_early[p];
      if (watch_most_late[p] > most)
        most = watch_most_late[p];
      if (watch_late[p] > 0 && (!first_known || watch_first_late[p] < first)) begin
        first = watch_first_late[p];
        first_known = 1;
      end
      if (watch_late[p] > 0)
        note($sformatf("port %0d: %0d of %0d records late, the first stamped %0d, by up to %0d cycles", p,
                       watch_late[p], watch_checked[p], watch_first_late[p], watch_most_late[p]));
      watch_on[p] = 0;
    end
    $display("FIGURE %s_records_checked %0d", name, checked);
    $display("FIGURE %s_records_late %0d", name, late);
    $display("FIGURE %s_records_early %0d", name, early);
    if (first_known)
      $display("FIGURE %s_first_late_stamp %0d", name, first);
    else
      $display("FIGURE %s_first_late_stamp none", name);
    $display("FIGURE %s_most_late_cycles %0d", name, most);
    $display("FIGURE %s_late_register %02x", name, late_register[7:0]);
    if (expected == 0)
      error("bench: no record to measure");
    if (checked != expected)
      error($sformatf("bench: %0d of %0d records seen on rp_*", checked, expected));
    if (late > 0)
      error($sformatf("%0d records released after their stamps, the first stamped %0d, by up to %0d cycles", late,
                      first, most));
    if (early > 0)
      error($sformatf("%0d records released ahead of their stamps", early));
  endtask

  // Find the sync records whose pair with the record ahead runs past two words
  // The unpacker's window holds two words (30 stream bytes), so such a sync
  // record needs a step of its own. Uses the port's decoded trace.
  function automatic void find_split_pairs(int port, output longint unsigned stamps [$]);
    int start [$];
    int length [$];
    int owed;
    stamps.delete();
    owed = 0;
    foreach (trace[port][w]) begin
      int b;
      b = 1 + owed;
      owed = 0;
      while (b < 16) begin
        logic [7:0] header;
        header = trace[port][w][8*b +: 8];
        if (int'(header[3:0]) == KIND_PAD)
          break;
        if (record_length(header) == 0) begin
          error($sformatf("bench: port %0d word %0d has record header %02x", port, w, header));
          return;
        end
        start.push_back(b - 1);
        length.push_back(record_length(header));
        b += record_length(header);
        if (b > 16)
          owed = b - 16;
      end
    end
    if (start.size() != decoded[port].size()) begin
      error($sformatf("bench: port %0d has %0d record starts in its words and %0d decoded records", port,
                      start.size(), decoded[port].size()));
      return;
    end
    for (int k = 1; k < decoded[port].size(); k++)
      if ((decoded[port][k].kind == KIND_SYNC || decoded[port][k].kind == KIND_SYNC_INVALID) &&
          start[k - 1] + length[k - 1] + length[k] > 30)
        stamps.push_back(decoded[port][k].stamp);
  endfunction

  // One push a cycle on one FIFO for 40 us, recorded and replayed with the recorded clocks
  task automatic run_replay_long_burst();
    int length;
    int throttled;
    longint unsigned split [$];
    logic [31:0] late_register;
    rule_name = "every push of a long burst of one push a cycle sampled at the edge whose count is its stamp";
    length = setting("burst_ns", LONG_BURST_NS);

    // Allow for the burst twice, in record and in replay
    watchdog_ns = 2.0 * length + 20_000.0;
    random_levels();
    bring_up();
    configure(40'h00_6800_0000, 32'h0010_0000);
    start_recording();
    note($sformatf("port 0 pushes FIFO 0 every cycle for %0d cycles, every other port is idle", length));
    throttled = throttle_cycles[0];
    burst_channel[0] = 0;
    burst_left[0] = length;
    while (burst_left[0] > 0)
      @(posedge clk_port[0]);
    port_cycles(0, 40);
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    throttled = throttle_cycles[0] - throttled;
    $display("FIGURE long_burst_pushes %0d", accepted[0]);
    $display("FIGURE long_burst_throttled_cycles %0d", throttled);
    if (throttled != 0)
      error($sformatf("bench: port 0 saw throttle high for %0d cycles, so the burst is not one push a cycle",
                      throttled));

    // Show where the recording puts sync records that cannot pair with the push ahead
    find_split_pairs(0, split);
    $display("FIGURE long_burst_syncs_past_window %0d", split.size());
    if (split.size() > 0)
      note($sformatf("port 0: %0d sync records run past the window behind their push, at stamps %0d, %0d, ... %0d",
                     split.size(), split[0], split.size() > 1 ? split[1] : split[0], split[split.size() - 1]));

    // Measure every recorded event from the second ev_start of the replay
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++)
        watch_due[p][c].delete();
      foreach (pushed[p][i])
        if (pushed[p][i].epoch == record_epoch[p])
          watch_due[p][pushed[p][i].channel].push_back('{pushed[p][i].stamp, pushed[p][i].value});
      watch_arm(p, 2);
    end
    replay_at_recorded_zeros(length + 2000.0);
    u_apb.read(REG_LATE, late_register);
    watch_report("long_burst", late_register);
    u_apb.write(REG_CTRL, 0);
    finish_rule();
  endtask

  // Every sync record behind a push at word byte 12, one record a stamp
  task automatic run_replay_sync_behind_fifo();
    realtime began;
    logic [31:0] late_register;
    bit waiting;
    rule_name = "every record of a stream whose sync records follow a push at word byte 12 sampled at the edge whose count is its stamp";
    start_image_replay("replay_sync_behind_fifo");

    // Measure the releases that count from the first ev_start
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        watch_due[p][c].delete();
        if (timed_on[p])
          foreach (timed_releases[p][c][i])
            if (timed_releases[p][c][i].pulse == 1)
              watch_due[p][c].push_back('{timed_releases[p][c][i].cycle, timed_releases[p][c][i].value});
      end
      if (timed_on[p])
        watch_arm(p, 1);
    end
    pulse_every_port();

    // Wait for every measured release
    began = $realtime;
    do begin
      #50;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (watch_on[p] && watch_left(p) > 0)
          waiting = 1;
    end while (waiting && $realtime - began < SYNC_BEHIND_FIFO_LAST + 4000);
    #200;

    // Read LATE before finish_image_replay writes idle, which clears it
    u_apb.read(REG_LATE, late_register);
    finish_image_replay(1000);
    $display("FIGURE sync_behind_fifo_timed_checked %0d", timed_checked[0]);
    watch_report("sync_behind_fifo", late_register);
    finish_rule();
  endtask
