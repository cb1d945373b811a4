// Replay rate and APB reset runs

  localparam int SEED_LOG_RATE = 30_101;
  localparam int SEED_BUSY_LINK = 1;
  localparam int SEED_STALE_WORDS = 30_301;
  localparam int STALE_ROUNDS = 16;
  localparam int STALE_RECORDS = 300;
  localparam int STALE_WORDS = 250;

  // Filling every queue takes about 1.2 us plus the read latency
  localparam real FULL_FILL_NS = 2000.0;

  // Take a setting from the command line, so that other seeds and lengths can be tried
  function automatic int setting(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // Print what one replay of a recording measured against the recorded stamps
  task automatic report_offsets(string name);
    int checked;
    int off;
    longint worst;
    checked = 0;
    off = 0;
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      checked += measured[p];
      off += offsets[p];
      if (most_offset[p] > worst || -most_offset[p] > worst)
        worst = most_offset[p] < 0 ? -most_offset[p] : most_offset[p];
    end
    $display("FIGURE %s_releases_checked %0d", name, checked);
    $display("FIGURE %s_releases_off_stamp %0d", name, off);
    $display("FIGURE %s_worst_offset_cycles %0d", name, worst);
  endtask

  // Write idle and return the cluster models to their record checks
  task automatic end_recorded_replay();
    u_apb.write(REG_CTRL, 0);
    #100;
    for (int p = 0; p < PORTS; p++) begin
      replay_check[p] = 0;
      replay_from_trace[p] = 0;
      replay_pulse_target[p] = 1;
    end
    #20;
  endtask

  // Stop a recording of random traffic, check it and report the log rate
  task automatic close_recording(string name, longint unsigned words, longint unsigned cycles);
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    $display("FIGURE %s_log_words_per_kcycle %0d", name, words * 1000 / cycles);
    $display("FIGURE %s_trace_words %0d", name, u_memory.write_bytes / 16);
  endtask

  // Eight ports record at the log's full rate, each round in a region of its
  // own, and every recording is replayed with its recorded clocks and cycle zeros
  task automatic run_replay_log_rate();
    int rounds;
    int seed;
    int length;
    rule_name = "every record of a recording at the log's full rate on its stamp with sts_late clear";
    rounds = setting("rounds", 1);
    seed = setting("seed", SEED_LOG_RATE);
    length = setting("record_ns", 3000);
    random_levels();
    bring_up();
    for (int round = 0; round < rounds; round++) begin
      longint unsigned words;
      longint unsigned cycles;
      int failed_before;
      string name;
      name = $sformatf("log_rate_%0d", round);
      failed_before = errors;
      void'($urandom(seed + round));
      next_recording();
      configure(40'h00_6400_0000 + 40'h10_0000 * round, 32'h0002_0000);
      start_recording();

      // Push every FIFO with probability 0.1 and change each level with 0.02, every cycle
      note($sformatf("round %0d: seed %0d, eight ports at FIFO 0.1 and levels 0.02 a cycle for %0d ns", round,
                     seed + round, length));
      for (int p = 0; p < PORTS; p++) begin
        push_permille[p] = 100;
        level_permille[p] = 20;
        random_traffic[p] = 1;
      end
      // Measure the log rate from 300 log cycles in to the stop
      repeat (300) @(posedge clk_log);
      words = u_memory.write_words;
      cycles = log_cycles;
      #(length - 333);
      words = u_memory.write_words - words;
      cycles = log_cycles - cycles;
      close_recording(name, words, cycles);
      if (words * 1000 / cycles < 1800)
        error($sformatf("bench: round %0d logs only %0d words a kcycle, so it does not load the replay at full rate",
                        round, words * 1000 / cycles));

      replay_at_recorded_zeros(length + 1000.0, 1, FULL_FILL_NS);
      report_offsets(name);
      end_recorded_replay();
      note($sformatf("round %0d: %0d errors", round, errors - failed_before));
    end
    finish_rule();
  endtask

  // Port 0 pushes FIFO 0 every cycle beside four ports at FIFO 0.05 and
  // levels 0.03 to 0.05 a cycle, recorded and replayed. Then a constructed
  // stream: port 0 pushes every cycle for 600 cycles, the other seven every
  // fourth cycle.
  task automatic run_replay_busy_link();
    longint unsigned words;
    longint unsigned cycles;
    int seed;
    int length;
    int throttled;
    int checked;
    rule_name = "a port at one push a cycle replays every record on its stamp beside busy ports";
    seed = setting("seed", SEED_BUSY_LINK);
    length = setting("record_ns", 3000);
    void'($urandom(seed));
    random_levels();
    bring_up();
    configure(40'h00_6600_0000, 32'h0002_0000);
    start_recording();
    note($sformatf("seed %0d: port 0 pushes every cycle, ports 1 to 4 at FIFO 0.05 for %0d ns", seed, length));
    throttled = throttle_cycles[0];
    burst_channel[0] = 0;
    burst_left[0] = length;
    for (int p = 1; p <= 4; p++) begin
      push_permille[p] = 50;
      level_permille[p] = 25 + 5 * p;
      random_traffic[p] = 1;
    end
    // Measure the log rate from 300 log cycles in to 100 ns before the burst ends
    repeat (300) @(posedge clk_log);
    words = u_memory.write_words;
    cycles = log_cycles;
    #(length - 433);
    words = u_memory.write_words - words;
    cycles = log_cycles - cycles;
    throttled = throttle_cycles[0] - throttled;
    close_recording("busy_link", words, cycles);
    $display("FIGURE busy_link_port0_throttled_cycles %0d", throttled);
    replay_at_recorded_zeros(length + 1000.0, 1, FULL_FILL_NS);
    report_offsets("busy_link");
    end_recorded_replay();

    note("constructed stream: port 0 pushes every cycle for 600 cycles, ports 1 to 7 every fourth cycle");
    next_image_replay("replay_full_rate_stream");
    pulse_every_port();
    finish_image_replay();
    checked = 0;
    for (int p = 0; p < PORTS; p++)
      checked += timed_checked[p];
    $display("FIGURE busy_link_image_releases_checked %0d", checked);
    finish_rule();
  endtask

  // Bursts of every channel at four successive stamps, 32, 33 and 34 cycles apart
  task automatic run_replay_paced_bursts();
    int failed_before;
    rule_name = "every group of a throttle-paced burst sampled at the edge whose count is its stamp";
    for (int period = 32; period <= 34; period++) begin
      string name;
      name = $sformatf("replay_paced_bursts_%0d", period);
      failed_before = errors;
      for (int p = 0; p < PORTS; p++)
        timed_checked[p] = 0;
      if (period == 32)
        start_image_replay(name);
      else
        next_image_replay(name);
      pulse_every_port();
      finish_image_replay();
      $display("FIGURE paced_bursts_%0d_releases_checked %0d", period, timed_checked[0]);
      $display("FIGURE paced_bursts_%0d_errors %0d", period, errors - failed_before);
    end
    finish_rule();
  endtask

  // Bursts 32 cycles apart without a break up to stamp 7,974
  // A sync record that steps alone costs the unpacker a cycle that bursts at
  // this pace never give back, so the run goes on past 31 sync records.
  task automatic run_replay_paced_bursts_long();
    rule_name = "every group of 250 bursts 32 cycles apart sampled at the edge whose count is its stamp";
    for (int p = 0; p < PORTS; p++)
      timed_checked[p] = 0;
    start_image_replay("replay_paced_bursts_32_long");
    pulse_every_port();
    finish_image_replay(10_000);
    $display("FIGURE paced_bursts_long_releases_checked %0d", timed_checked[0]);
    $display("FIGURE paced_bursts_long_errors %0d", errors);
    finish_rule();
  endtask

  // Stale inbound words after rst_apb_n

  // Build a trace whose ports release every record as they unpack it. Each
  // port repeats a base record with bit 63 set, a FIFO push and an interrupt
  // change, with 4-byte deltas, so the port unpacks faster than the drain
  // feeds it and its inbound buffer stays nearly empty. The base records give
  // most words a stamp of their own, so a word kept from this trace would be
  // unpacked by the next replay and not dropped as a record without a stamp.
  // Every payload carries the tag. Each port's words go into memory in runs
  // of one to four, so that a link sometimes has several words in flight.
  function automatic longint unsigned build_unaligned_image(longint unsigned base, logic [7:0] tag);
    logic [127:0] port_words [PORTS][$];
    logic [127:0] words [$];
    int next [PORTS];
    bit left;
    for (int p = 0; p < PORTS; p++) begin
      image_words.delete();
      put_record(8'hBA, 0, 0, 8, 64'h8000_0000_0000_0000 | 64'(100 + p));
      put_record(8'h46, 1, 0, 4, {32'h0, tag, 8'(p), 16'h0000});
      put_record(8'h47, 1, 0, 4, {32'h0, tag, 8'(p), 16'hFFFF});
      for (int k = 1; k <= STALE_RECORDS; k++)
        if (k % 3 == 0)
          put_record(8'hBA, 0, 0, 8, 64'h8000_0000_0000_0000 | (64'(k) << 20) | 64'(p));
        else if (k % 3 == 1)
          put_record(8'hA0 | 8'(k % FIFO_CHANNELS), 4, 65536, 8, {tag, 8'(p), 16'(k), 32'($urandom)});
        else
          put_record(8'h66, 4, 65536, 4, {32'h0, tag, 8'(p), 16'(k)});
      put_record(8'h3F, 0, 0, 0, 0);
      pack_image(p, 1 << 20);
      port_words[p] = image_words;
      next[p] = 0;
    end
    image_words.delete();
    do begin
      left = 0;
      for (int p = 0; p < PORTS; p++) begin
        int run;
        run = 1 + $urandom_range(3);
        while (run > 0 && next[p] < port_words[p].size()) begin
          words.push_back(port_words[p][next[p]]);
          next[p]++;
          run--;
        end
        if (next[p] < port_words[p].size())
          left = 1;
      end
    end while (left);
    if (words.size() % 2 != 0)
      words.push_back({120'h0, 8'h80});
    for (int i = 0; i < words.size(); i += 2)
      memory[(base + 16 * i) >> 5] = {words[i + 1], words[i]};
    return 16 * words.size();
  endfunction

  // Build a trace of one base record and one interrupt change in every word
  // The pair fills the word's 15 bytes, so one word that a link keeps from
  // this trace makes the next replay release an interrupt level. The busy
  // ports get STALE_WORDS words in runs of two, one beat each, and every other
  // port four words, so that each busy link reads in most cycles.
  function automatic longint unsigned build_word_image(longint unsigned base, logic [7:0] tag, logic [7:0] busy);
    logic [127:0] port_words [PORTS][$];
    logic [127:0] words [$];
    int next [PORTS];
    bit left;
    for (int p = 0; p < PORTS; p++) begin
      image_words.delete();
      for (int k = 0; k < (busy[p] ? STALE_WORDS : 4); k++) begin
        put_record(8'hBA, 0, 0, 8, 64'h8000_0000_0000_0000 | (64'(k) << 20) | 64'(p));
        put_record(8'h46, 1, 1, 4, {32'h0, tag, 8'(p), 16'(k)});
      end
      put_record(8'h3F, 0, 0, 0, 0);
      pack_image(p, 1 << 20);
      port_words[p] = image_words;
      next[p] = 0;
    end
    image_words.delete();
    do begin
      left = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int run = 0; run < 2 && next[p] < port_words[p].size(); run++) begin
          words.push_back(port_words[p][next[p]]);
          next[p]++;
        end
        if (next[p] < port_words[p].size())
          left = 1;
      end
    end while (left);
    if (words.size() % 2 != 0)
      words.push_back({120'h0, 8'h80});
    for (int i = 0; i < words.size(); i += 2)
      memory[(base + 16 * i) >> 5] = {words[i + 1], words[i]};
    return 16 * words.size();
  endfunction

  // Stretch one cycle of clk_log and of every port clock while every domain
  // is idle. Their periods divide the 10 ns of clk_apb almost exactly, so
  // without this every round would meet the clk_apb edge at the same phases.
  task automatic shift_phases(real log_ns, real port_ns);
    real log_period;
    log_period = period_log;
    @(negedge clk_log);
    period_log = log_period + log_ns;
    @(negedge clk_log);
    period_log = log_period;
    for (int p = 0; p < PORTS; p++) begin
      real port_period_now;
      port_period_now = period_port[p];
      @(negedge clk_port[p]);
      period_port[p] = port_period_now + port_ns;
      @(negedge clk_port[p]);
      period_port[p] = port_period_now;
    end
  endtask

  // Replay one of two traces, pull rst_apb_n low in mid-replay, and replay
  // the other trace once every domain is ready. Each replay is checked from
  // its CTRL write against its own trace, so a record of the trace before
  // the reset that a port keeps shows as a release out of place. The last
  // replay is stopped by idle.
  task automatic run_replay_after_apb_reset();
    logic [39:0] bases [2];
    longint unsigned bytes [2];
    int rounds;
    int checked;
    int failed_ports;
    rule_name = "no word of a replay stopped by rst_apb_n reaches the next replay";
    rounds = setting("rounds", STALE_ROUNDS);
    void'($urandom(setting("seed", SEED_STALE_WORDS)));
    random_levels();
    bring_up();
    bases[0] = 40'h00_3400_0000;
    bases[1] = 40'h00_3500_0000;
    bytes[0] = build_unaligned_image(bases[0], 8'hA0);
    bytes[1] = build_unaligned_image(bases[1], 8'hB1);
    note($sformatf("traces of %0d and %0d bytes, every port unpacks continuously", bytes[0], bytes[1]));
    replay_interrupted(bases, bytes, rounds, 120.0, checked, failed_ports);
    $display("FIGURE apb_reset_interruptions %0d", rounds);
    $display("FIGURE apb_reset_records_checked %0d", checked);
    $display("FIGURE apb_reset_replays_with_records_out_of_place %0d", failed_ports);
    finish_rule();
  endtask

  // Replay the two traces in turn, each but the last stopped by rst_apb_n
  task automatic replay_interrupted(logic [39:0] bases [2], longint unsigned bytes [2], int rounds,
                                    real first_offset, output int checked, output int failed_ports);
    checked = 0;
    failed_ports = 0;
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 1;
    for (int round = 0; round <= rounds; round++) begin
      int image;
      int low_cycles;
      real offset;
      image = round % 2;

      // Plan the releases of this round's trace, then arm the checks while idle
      configure(bases[image], 32'h0001_0000);
      u_memory.region_check = 1;
      collect_trace(bases[image], bytes[image]);
      error_beats.delete();
      if (!plan_all()) begin
        error("bench: the trace cannot be planned for replay");
        break;
      end
      for (int p = 0; p < PORTS; p++) begin
        plan_epoch[p] = 0;
        plan_released[p] = 0;
        plan_dropped[p] = 0;
        plan_failed[p] = 0;
        plan_check[p] = 1;
      end
      replay_memory(bytes[image]);
      u_apb.write(REG_REPLAY_LEN, bytes[image]);
      u_apb.write(REG_CTRL, 2);

      // Sweep the reset across the replay, in steps of 17.3 ns after the CTRL write
      offset = first_offset + 17.3 * round;
      low_cycles = 2 + round % 5;
      #(offset);
      for (int p = 0; p < PORTS; p++) begin
        plan_check[p] = 0;
        checked += plan_released[p];
        failed_ports += plan_failed[p];
      end
      if (round == rounds) begin
        u_apb.write(REG_CTRL, 0);
        note($sformatf("round %0d: trace %0d, idle written %0.1f ns after the CTRL write", round, image, offset));
        break;
      end
      u_memory.region_check = 0;
      rst_apb_n = 0;
      repeat (low_cycles) @(posedge clk_apb);
      #1;
      rst_apb_n = 1;
      note($sformatf("round %0d: trace %0d, rst_apb_n low for %0d clk_apb cycles %0.1f ns after the CTRL write, %0d bytes read",
                     round, image, low_cycles, offset, u_memory.read_bytes));
      repeat (4) @(posedge clk_apb);
      wait_ready();
      shift_phases(0.29, 0.23);
    end
    #100;
    for (int p = 0; p < PORTS; p++)
      replay_unchecked[p] = 0;
  endtask

  // Stop a replay with rst_apb_n while the even ports' links read, then the odd ports'
  task automatic reset_apb_busy_links();
    logic [39:0] bases [2];
    longint unsigned bytes [2];
    int checked;
    int failed_ports;
    bases[0] = 40'h00_3600_0000;
    bases[1] = 40'h00_3700_0000;
    bytes[0] = build_word_image(bases[0], 8'hC2, 8'h55);
    bytes[1] = build_word_image(bases[1], 8'hD3, 8'hAA);
    note($sformatf("traces of %0d and %0d bytes, one base and one interrupt record a word", bytes[0], bytes[1]));
    replay_interrupted(bases, bytes, 2, 250.0, checked, failed_ports);
    note($sformatf("%0d records checked after two interruptions, %0d replays with records out of place",
                   checked, failed_ports));
  endtask
