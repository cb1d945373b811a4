// Release rule runs

  localparam int TYPE_TIMED = 8'h06;
  localparam int PARAM_START_GAP = 8;
  localparam int PULSES_NEVER = 1000;
  localparam int LOOKAHEAD_BURST_CYCLES = 3000;

  typedef struct {
    int pulse;
    longint unsigned cycle;
    longint unsigned latest;
    bit late;
    logic [63:0] value;
  } timed_release_t;

  string rule_name = "";
  string hold_phase = "";
  int hold_errors = 0;
  bit schedule_on [PORTS];
  longint unsigned start_gaps [PORTS][$];
  timed_release_t timed_releases [PORTS][8][$];
  bit timed_on [PORTS];
  bit hold_on [PORTS];
  int pulse_index [PORTS];
  longint unsigned pulse_count [PORTS];
  int timed_checked [PORTS];
  logic [383:0] lanes_before [PORTS];
  logic [31:0] irq_before [PORTS];
  logic [31:0] pins_before [PORTS];
  logic [31:0] irq_level [PORTS];
  logic [31:0] pins_level [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      timed_on[p] = 0;
      hold_on[p] = 0;
      schedule_on[p] = 0;
      pulse_index[p] = 0;
      pulse_count[p] = 0;
      timed_checked[p] = 0;
    end

  // Report the rule with the first error, or leave the verdict to finish_run
  // The run waits after $finish, so that finish_run does not report it again.
  task automatic finish_rule();
    if (errors > 0) begin
      $display("BENCH FAIL: %s: rule %s does not hold, %0d errors, the first: %s", test_name, rule_name, errors,
               first_error);
      $finish;
      #1;
    end
    note($sformatf("rule %s holds", rule_name));
  endtask

  function automatic string pulse_text(int pulse, longint unsigned cycle);
    if (pulse == 0)
      return "before the first ev_start";
    return $sformatf("at cycle %0d after ev_start %0d", cycle, pulse);
  endfunction

  function automatic bit release_fits(timed_release_t head, int pulse, longint unsigned cycle);
    if (head.pulse == 0)
      return pulse == 0;
    if (head.pulse != pulse)
      return 0;
    if (head.late)
      return cycle >= head.cycle && cycle <= head.latest;
    return cycle == head.cycle;
  endfunction

  function automatic bit release_overdue(timed_release_t head, int pulse, longint unsigned cycle);
    if (head.pulse < pulse)
      return 1;
    if (head.pulse > pulse)
      return 0;
    return head.pulse > 0 && cycle > (head.late ? head.latest : head.cycle);
  endfunction

  // Check every release of a constructed stream at the edge its stamp gives
  function automatic void check_timed(int port);
    int pulse;
    longint unsigned n;
    pulse = pulse_index[port];
    n = pulse_count[port];
    for (int c = 0; c < FIFO_CHANNELS; c++) begin
      if (rp_push[port][c]) begin
        if (timed_releases[port][c].size() == 0) begin
          error($sformatf("port %0d: rp_push[%0d] %s, no record of that FIFO is left", port, c, pulse_text(pulse, n)));
        end else begin
          timed_release_t head;
          head = timed_releases[port][c][0];
          if (!release_fits(head, pulse, n))
            error($sformatf("port %0d: FIFO %0d released %s, its record is due %s", port, c, pulse_text(pulse, n),
                            pulse_text(head.pulse, head.cycle)));
          else if (rp_data[port][64*c +: 64] != head.value)
            error($sformatf("port %0d: rp_data lane %0d is %016x %s, expected %016x", port, c,
                            rp_data[port][64*c +: 64], pulse_text(pulse, n), head.value));
          void'(timed_releases[port][c].pop_front());
          timed_checked[port]++;
        end
      end else if (timed_releases[port][c].size() > 0 && release_overdue(timed_releases[port][c][0], pulse, n)) begin
        error($sformatf("port %0d: FIFO %0d not released %s (%016x)", port, c,
                        pulse_text(timed_releases[port][c][0].pulse, timed_releases[port][c][0].cycle),
                        timed_releases[port][c][0].value));
        void'(timed_releases[port][c].pop_front());
      end
    end

    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      logic [31:0] level;
      string name;
      value = c == CH_IRQ ? rp_irq[port] : rp_pins[port];
      level = c == CH_IRQ ? irq_level[port] : pins_level[port];
      name = c == CH_IRQ ? "rp_irq" : "rp_pins";

      // a level record of the value already held shows no change
      while (timed_releases[port][c].size() > 0 && timed_releases[port][c][0].value[31:0] == level &&
             (value != level || release_fits(timed_releases[port][c][0], pulse, n) ||
              release_overdue(timed_releases[port][c][0], pulse, n))) begin
        void'(timed_releases[port][c].pop_front());
        timed_checked[port]++;
      end
      if (value != level) begin
        if (timed_releases[port][c].size() == 0)
          error($sformatf("port %0d: %s changed to %08x %s, no record of it is left", port, name, value,
                          pulse_text(pulse, n)));
        else if (timed_releases[port][c][0].value[31:0] != value)
          error($sformatf("port %0d: %s changed to %08x %s, the next record gives %08x", port, name, value,
                          pulse_text(pulse, n), timed_releases[port][c][0].value[31:0]));
        else if (!release_fits(timed_releases[port][c][0], pulse, n))
          error($sformatf("port %0d: %s took %08x %s, its record is due %s", port, name, value,
                          pulse_text(pulse, n),
                          pulse_text(timed_releases[port][c][0].pulse, timed_releases[port][c][0].cycle)));
        if (timed_releases[port][c].size() > 0) begin
          void'(timed_releases[port][c].pop_front());
          timed_checked[port]++;
        end
      end else if (timed_releases[port][c].size() > 0 && release_overdue(timed_releases[port][c][0], pulse, n)) begin
        error($sformatf("port %0d: %s not %08x %s", port, name, timed_releases[port][c][0].value[31:0],
                        pulse_text(timed_releases[port][c][0].pulse, timed_releases[port][c][0].cycle)));
        void'(timed_releases[port][c].pop_front());
      end
      if (c == CH_IRQ)
        irq_level[port] = value;
      else
        pins_level[port] = value;
    end
  endfunction

  // Check that no output changes without a release
  function automatic void check_hold(int port);
    if (rp_push[port] != 0) begin
      hold_errors++;
      error($sformatf("port %0d: rp_push %02x at cycle %0d %s", port, rp_push[port], count[port], hold_phase));
    end
    for (int c = 0; c < FIFO_CHANNELS; c++)
      if (rp_data[port][64*c +: 64] != lanes_before[port][64*c +: 64]) begin
        hold_errors++;
        error($sformatf("port %0d: rp_data lane %0d changed from %016x to %016x at cycle %0d without rp_push %s",
                        port, c, lanes_before[port][64*c +: 64], rp_data[port][64*c +: 64], count[port], hold_phase));
      end
    if (rp_irq[port] != irq_before[port] || rp_pins[port] != pins_before[port]) begin
      hold_errors++;
      error($sformatf("port %0d: rp_irq, rp_pins changed from %08x %08x to %08x %08x at cycle %0d without a release %s",
                      port, irq_before[port], pins_before[port], rp_irq[port], rp_pins[port], count[port], hold_phase));
    end
  endfunction

  for (genvar p = 0; p < 8; p++) begin : g_release_monitor
    always @(posedge clk_port[p]) begin
      if (rst_port_n[p]) begin
        if (ev_start[p]) begin
          pulse_index[p]++;
          pulse_count[p] = 0;
          if (timed_on[p])
            note($sformatf("port %0d: ev_start %0d, %0d releases checked", p, pulse_index[p], timed_checked[p]));
        end else begin
          pulse_count[p]++;
        end
        if (timed_on[p])
          check_timed(p);
        if (hold_on[p])
          check_hold(p);
        if (replay_from_trace[p] && replay_check[p])
          measure_offsets(p);
      end
      lanes_before[p] = rp_data[p];
      irq_before[p] = rp_irq[p];
      pins_before[p] = rp_pins[p];
    end

    // Pulse the next ev_start of the case at its distance in port cycles
    always @(negedge clk_port[p])
      if (schedule_on[p] && pulse_index[p] > 0 && pulse_index[p] <= start_gaps[p].size() &&
          pulse_count[p] + 2 == start_gaps[p][pulse_index[p] - 1])
        start_request[p] = 1;
  end

  // Offsets of the released events from their recorded stamps, for the report
  typedef struct {
    longint unsigned stamp;
    logic [63:0] value;
  } stamped_t;

  stamped_t recorded [PORTS][8][$];
  int measured [PORTS];
  int offsets [PORTS];
  longint unsigned first_offset [PORTS];
  longint most_offset [PORTS];

  function automatic void load_recorded(int port);
    for (int c = 0; c < 8; c++)
      recorded[port][c].delete();
    foreach (pushed[port][i])
      if (pushed[port][i].epoch == record_epoch[port])
        recorded[port][pushed[port][i].channel].push_back('{pushed[port][i].stamp, pushed[port][i].value});
    measured[port] = 0;
    offsets[port] = 0;
    most_offset[port] = 0;
  endfunction

  function automatic void count_offset(int port, stamped_t head);
    longint offset;
    offset = longint'(pulse_count[port]) - longint'(head.stamp);
    measured[port]++;
    if (offset != 0) begin
      if (offsets[port] == 0)
        first_offset[port] = head.stamp;
      offsets[port]++;
      if (offset > most_offset[port] || -offset > most_offset[port])
        most_offset[port] = offset;
    end
  endfunction

  function automatic void measure_offsets(int port);
    if (pulse_index[port] != 2)
      return;
    for (int c = 0; c < FIFO_CHANNELS; c++)
      if (rp_push[port][c] && recorded[port][c].size() > 0)
        count_offset(port, recorded[port][c].pop_front());
    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      value = c == CH_IRQ ? rp_irq[port] : rp_pins[port];
      if (value != (c == CH_IRQ ? irq_before[port] : pins_before[port])) begin
        while (recorded[port][c].size() > 0 && recorded[port][c][0].value[31:0] != value)
          void'(recorded[port][c].pop_front());
        if (recorded[port][c].size() > 0)
          count_offset(port, recorded[port][c].pop_front());
      end
    end
  endfunction

  // Constructed streams

  function automatic int timed_left(int port);
    int left;
    left = 0;
    for (int c = 0; c < 8; c++)
      left += timed_releases[port][c].size();
    return left;
  endfunction

  function automatic void load_timed(int port);
    for (int c = 0; c < 8; c++)
      timed_releases[port][c].delete();
    for (int i = 0; i < vector_count; i++)
      if (entry_type(i) == TYPE_TIMED && entry_port(i) == port) begin
        timed_release_t r;
        r.pulse = entry_aux(i) >> 12;
        r.cycle = entry_cycle(i);
        r.latest = entry_latest(i);
        r.late = entry_aux(i)[8];
        r.value = entry_value(i);
        timed_releases[port][entry_aux(i) & 15].push_back(r);
      end
  endfunction

  function automatic bit port_in_case(int port);
    for (int i = 0; i < vector_count; i++)
      if (entry_type(i) == TYPE_PARAM && entry_aux(i) == PARAM_PERIOD_PS && entry_port(i) == port)
        return 1;
    return 0;
  endfunction

  // Start replay of the case's image with the timed checks armed
  task automatic start_image_replay(string name);
    logic [39:0] base;
    logic [31:0] region;
    int words;
    int image;
    load_vectors(name);
    for (int p = 0; p < PORTS; p++)
      period_port[p] = real'(param(PARAM_PERIOD_PS, p, 1000)) / 1000.0;
    bring_up();
    base = 40'h0A_0000_0000;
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
    if (image != words || words % 2 != 0 || words * 16 > 32'h0002_0000)
      error($sformatf("bench: image of %0d words, the vectors say %0d", image, words));
    note($sformatf("trace image of %0d words at %010x", words, base));

    // Give an image over 64 KB a region of 128 KB
    region = words * 16 > 32'h0001_0000 ? 32'h0002_0000 : 32'h0001_0000;
    configure(base, region);
    u_apb.write(REG_REPLAY_LEN, words * 16);
    u_memory.read_limit = words * 16;

    // Let the cluster model check order and values, the monitors here the cycles
    for (int p = 0; p < PORTS; p++) begin
      irq_level[p] = rp_irq[p];
      pins_level[p] = rp_pins[p];
      if (port_in_case(p)) begin
        load_timed(p);
        pulse_index[p] = 0;
        replay_check[p] = 1;
        replay_pulse_target[p] = PULSES_NEVER;
        timed_on[p] = 1;
      end
    end
    u_apb.write(REG_CTRL, 2);
    note("replay started, the ports fill");
  endtask

  // Replay a second image in the same run
  // The cluster models reload their releases only after a cycle without
  // replay checks, and the trace memory counts the new image's reads from zero.
  task automatic next_image_replay(string name);
    for (int p = 0; p < PORTS; p++)
      replay_check[p] = 0;
    #100;
    u_memory.read_bytes = 0;
    start_image_replay(name);
  endtask

  // Pulse ev_start once on every port of the case, then at the distances from the monitors
  task automatic pulse_every_port();
    bit waiting;
    #(param(PARAM_START_DELAY, 0, 1000));
    for (int p = 0; p < PORTS; p++)
      if (port_in_case(p)) begin
        start_gaps[p].delete();
        for (int i = 0; i < vector_count; i++)
          if (entry_type(i) == TYPE_PARAM && entry_aux(i) == PARAM_START_GAP && entry_port(i) == p)
            start_gaps[p].push_back(entry_value(i));
        start_request[p] = 1;
        schedule_on[p] = 1;
      end
    do begin
      #10;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (schedule_on[p] && (pulse_index[p] <= start_gaps[p].size()))
          waiting = 1;
    end while (waiting);
    for (int p = 0; p < PORTS; p++)
      schedule_on[p] = 0;
    note("every ev_start of the case pulsed");
  endtask

  task automatic finish_image_replay(realtime limit_ns = 4000);
    realtime began;
    bit waiting;
    logic [31:0] status;
    began = $realtime;
    do begin
      #20;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (timed_on[p] && timed_left(p) > 0)
          waiting = 1;
    end while (waiting && $realtime - began < limit_ns);
    for (int p = 0; p < PORTS; p++)
      if (timed_on[p]) begin
        if (timed_left(p) > 0)
          error($sformatf("port %0d: %0d records not released by the end of replay", p, timed_left(p)));
        note($sformatf("port %0d: %0d releases checked", p, timed_checked[p]));
        timed_on[p] = 0;
      end
    #200;
    u_apb.expect_read(REG_LATE, param(PARAM_LATE_MASK, 0, 0));
    u_apb.read(REG_STATUS, status);
    if (!status[12])
      error($sformatf("STATUS %08x: replay not done", status));
    u_apb.write(REG_CTRL, 0);
  endtask

  // Each start record waits for its own ev_start
  task automatic run_replay_empty_segment();
    rule_name = "each start record waits for its own ev_start";
    start_image_replay("replay_empty_segment");
    pulse_every_port();
    finish_image_replay();
    finish_rule();
  endtask

  // A head behind a start record reached in the cycle before ev_start
  task automatic run_replay_start_behind();
    rule_name = "every record after ev_start sampled at the edge whose count is its stamp";
    start_image_replay("replay_start_behind");
    pulse_every_port();
    finish_image_replay();
    finish_rule();
  endtask

  // A group behind the records stamped 0
  task automatic run_replay_after_stamp_zero();
    rule_name = "a group behind the records stamped 0 sampled at the edge whose count is its stamp";
    start_image_replay("replay_after_stamp_zero");
    pulse_every_port();
    finish_image_replay();
    finish_rule();
  endtask

  // Start records reached at every distance from their ev_start, then at every bank just before it
  task automatic run_replay_segments();
    rule_name = "every record behind a start record sampled at the edge whose count is its stamp";
    start_image_replay("replay_segments");
    pulse_every_port();
    finish_image_replay();
    finish_rule();
    next_image_replay("replay_start_banks");
    pulse_every_port();
    finish_image_replay();
    finish_rule();
  endtask

  // rst_portN_n while the port releases a push every cycle
  task automatic reset_releasing_port(int port, longint unsigned at);
    int cleared;
    int waited;
    logic [383:0] lanes;
    waited = 0;
    do begin
      @(negedge clk_port[port]);
      waited++;
    end while (pulse_count[port] != at && waited < 2000);
    if (waited >= 2000)
      error($sformatf("bench: port %0d never reached cycle %0d of its replay", port, at));
    for (int k = 0; k < 3; k++) begin
      @(posedge clk_port[port]);
      if (rp_push[port] == 0 || rp_irq[port] == 0 || rp_pins[port] == 0)
        error($sformatf("bench: port %0d does not release a push every cycle with nonzero levels before its reset",
                        port));
    end
    // The cluster model stops its checks for the rest of the run, because the
    // pushes sampled before the reset acts change lanes behind its back.
    @(negedge clk_port[port]);
    timed_on[port] = 0;
    replay_check[port] = 0;
    lanes = rp_data[port];
    rst_port_n[port] = 0;
    note($sformatf("rst_port%0d_n asserted at cycle %0d, a push released every cycle", port, count[port]));
    cleared = 0;
    for (int edge_index = 1; edge_index <= 16; edge_index++) begin
      bit zero;
      @(posedge clk_port[port]);
      zero = rp_irq[port] == 0 && rp_pins[port] == 0;
      if (zero && cleared == 0)
        cleared = edge_index;
      if (cleared > 0 && (rp_push[port] != 0 || !zero))
        error($sformatf("port %0d: rp_push %02x, rp_irq %08x, rp_pins %08x at port edge %0d of the reset, the levels zero since edge %0d",
                        port, rp_push[port], rp_irq[port], rp_pins[port], edge_index, cleared));
      else if (cleared > 0 && cleared < edge_index && rp_data[port] != lanes)
        error($sformatf("port %0d: rp_data changed at port edge %0d of the reset without rp_push", port, edge_index));
      else if (cleared == 0 && edge_index >= 4)
        error($sformatf("port %0d: rp_irq %08x, rp_pins %08x at port edge %0d of the reset", port, rp_irq[port],
                        rp_pins[port], edge_index));
      lanes = rp_data[port];
    end
    note($sformatf("port %0d: levels zero from port edge %0d of the reset", port, cleared));
    #0.2;
    rst_port_n[port] = 1;
    repeat (8) begin
      @(posedge clk_port[port]);
      if (rp_push[port] != 0)
        error($sformatf("port %0d: rp_push %02x while the port holds after its reset", port, rp_push[port]));
    end
    note($sformatf("rst_port%0d_n released", port));
  endtask

  task automatic run_reset_port_release();
    rule_name = "rp_push low, rp_irq and rp_pins zero from the same edge of a port reset";
    start_image_replay("replay_port_reset");
    pulse_every_port();
    reset_releasing_port(0, 60);
    reset_releasing_port(5, 100);
    u_apb.write(REG_CTRL, 0);
    finish_rule();
  endtask

  // Record-then-replay workloads

  // Replay the last recording with the distances between the recorded cycle zeros
  // The first ev_start gives every count an origin again, the second is each
  // cluster's cycle zero, placed as far from the others as in the recording.
  task automatic replay_at_recorded_zeros(real releases_ns, bit wait_releases = 1, real fill_ns = 1000.0);
    longint unsigned bytes;
    realtime earliest;
    realtime first;
    realtime zero_base;
    realtime began;
    realtime pulse_due [PORTS];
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
      pulse_index[p] = 0;
      load_recorded(p);
    end
    u_apb.write(REG_CTRL, 2);
    #(fill_ns);
    for (int p = 0; p < PORTS; p++)
      start_request[p] = 1;
    first = $realtime;
    earliest = epoch_time[0][record_epoch[0]];
    for (int p = 1; p < PORTS; p++)
      if (epoch_time[p][record_epoch[p]] < earliest)
        earliest = epoch_time[p][record_epoch[p]];

    // Place every cycle zero after the levels that precede it in the stream
    zero_base = first;
    for (int p = 0; p < PORTS; p++) begin
      realtime due;
      due = first + (record_pulse[p] + 24) * period_port[p] - (epoch_time[p][record_epoch[p]] - earliest);
      if (due > zero_base)
        zero_base = due;
    end
    for (int p = 0; p < PORTS; p++)
      pulse_due[p] = zero_base + (epoch_time[p][record_epoch[p]] - earliest) - 1.5 * period_port[p];
    for (int k = 0; k < PORTS; k++) begin
      int next;
      next = -1;
      for (int p = 0; p < PORTS; p++)
        if (pulse_due[p] >= 0.0 && (next < 0 || pulse_due[p] < pulse_due[next]))
          next = p;
      if (pulse_due[next] > $realtime)
        #(pulse_due[next] - $realtime);
      start_request[next] = 1;
      pulse_due[next] = -1.0;
    end
    #(4 * slowest_port() + 1);
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: cycle zero %0.1f ns after the earliest, %0.1f ns in the recording", p,
                     epoch_time[p][epoch_time[p].size() - 1] - zero_base,
                     epoch_time[p][record_epoch[p]] - earliest));
    if (!wait_releases)
      return;
    began = $realtime;
    do begin
      #50;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (releases_left[p] > 0)
          waiting = 1;
    end while (waiting && $realtime - began < releases_ns);
    for (int p = 0; p < PORTS; p++) begin
      if (releases_left[p] > 0)
        error($sformatf("port %0d: %0d recorded events not released in replay", p, releases_left[p]));
      if (offsets[p] > 0)
        note($sformatf("port %0d: %0d of %0d releases off their stamp, the first stamped %0d, by up to %0d cycles",
                       p, offsets[p], measured[p], first_offset[p], most_offset[p]));
      else
        note($sformatf("port %0d: %0d releases, every one on its stamp", p, measured[p]));
    end
    #200;
    if (u_memory.read_bytes != bytes)
      error($sformatf("replay read %0d bytes, REPLAY_LEN is %0d", u_memory.read_bytes, bytes));
    u_apb.expect_read(REG_LATE, 0);
    note("replay checked against the recorded stamps");
  endtask

  // Lookahead with one port at one record a cycle
  task automatic run_replay_lookahead();
    rule_name = "every record on its stamp with sts_late clear, one port at one record a cycle";
    load_vectors("replay_lookahead");
    use_vector_levels();
    for (int p = 0; p < PORTS; p++)
      period_port[p] = real'(param(PARAM_PERIOD_PS, p, 1000)) / 1000.0;
    bring_up();
    configure(40'h00_6000_0000, 32'h0001_0000);
    use_vectors[1] = 1;
    start_recording();
    note($sformatf("port 0 pushes every cycle for %0d cycles, port 1 changes every channel in two-cycle bursts",
                   LOOKAHEAD_BURST_CYCLES));
    burst_channel[0] = 0;
    burst_left[0] = LOOKAHEAD_BURST_CYCLES;
    wait_count(1, param(PARAM_END_CYCLE, 1, 0) + 20);
    while (burst_left[0] > 0)
      @(posedge clk_port[0]);
    port_cycles(0, 40);
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    replay_at_recorded_zeros(LOOKAHEAD_BURST_CYCLES * 1.0 + 1000.0);
    u_apb.write(REG_CTRL, 0);
    finish_rule();
  endtask

  // Bursts of every channel at four successive stamps
  task automatic run_replay_burst_groups();
    rule_name = "every channel of a burst group on its stamp";
    load_vectors("record_burst_groups");
    use_vector_levels();
    bring_up();
    configure(40'h00_6100_0000, 32'h0001_0000);
    use_vectors[0] = 1;
    use_vectors[5] = 1;
    start_recording();
    note("ports 0 and 5: every channel at four successive stamps every 32 to 34 cycles");
    wait_count(0, param(PARAM_END_CYCLE, 0, 0) + 40);
    wait_count(5, param(PARAM_END_CYCLE, 5, 0) + 40);
    stop_recording();
    wait_drained();
    check_streams(0);
    check_trace_count();
    replay_at_recorded_zeros(2000.0);
    u_apb.write(REG_CTRL, 0);
    finish_rule();
  endtask

  // rp_data, rp_irq and rp_pins change only with a release
  int phase_errors = 0;

  task automatic begin_phase(string phase);
    hold_phase = phase;
    hold_errors = 0;
    phase_errors = errors;
  endtask

  task automatic hold_outputs();
    for (int p = 0; p < PORTS; p++)
      hold_on[p] = 1;
    note($sformatf("rp_* must hold %s", hold_phase));
  endtask

  task automatic end_phase();
    for (int p = 0; p < PORTS; p++)
      hold_on[p] = 0;
    note($sformatf("%0d errors %s, %0d of them changes while every output must hold", errors - phase_errors,
                   hold_phase, hold_errors));
  endtask

  // Let every release still expected come late or never, once replay is cut
  // The cluster model goes on checking that the lanes and levels change only
  // with a release, while the port may still release what is due before it
  // sees the cut.
  event cut_replay;

  for (genvar p = 0; p < 8; p++) begin : g_cut
    always @(cut_replay)
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < g_port[p].u_cluster.expected[c].size(); i++) begin
          g_port[p].u_cluster.expected[c][i].late = 1;
          g_port[p].u_cluster.expected[c][i].latest = STAMP_MASK;
        end
  end

  task automatic run_release_hold();
    longint unsigned burst_first;
    rule_name = "rp_data, rp_irq and rp_pins change only with a release";
    random_levels();
    bring_up();
    configure(40'h00_6200_0000, 32'h0001_0000);
    start_recording();
    begin_phase("in record mode");
    hold_outputs();
    moderate_traffic();
    burst_first = count[0] + 2;
    burst_channel[0] = 2;
    burst_left[0] = 400;
    #1000;
    traffic_off();
    #100;
    stop_recording();
    wait_drained();
    end_phase();
    check_streams(0);

    // Log reset while port 0 releases a push every cycle
    replay_at_recorded_zeros(0.0, 0);
    wait_count(0, burst_first + 100);
    begin_phase("after a log reset in replay");
    ->cut_replay;
    @(negedge clk_log);
    rst_log_n = 0;
    note($sformatf("rst_log_n asserted at cycle %0d of port 0, in its burst of one push a cycle", count[0]));
    port_cycles(0, 30);
    hold_outputs();
    for (int p = 0; p < PORTS; p++)
      replay_check[p] = 0;
    repeat (10) @(posedge clk_log);
    #0.2;
    rst_log_n = 1;
    wait_ready();
    #1000;
    u_apb.write(REG_CTRL, 0);
    #200;
    end_phase();

    // Idle written while port 0 releases a push every cycle
    replay_at_recorded_zeros(0.0, 0);
    wait_count(0, burst_first + 100);
    begin_phase("in idle written during replay");
    ->cut_replay;
    u_apb.write(REG_CTRL, 0);
    note($sformatf("idle written at cycle %0d of port 0, in its burst of one push a cycle", count[0]));
    port_cycles(0, 30);
    hold_outputs();
    for (int p = 0; p < PORTS; p++)
      replay_check[p] = 0;
    #1000;
    end_phase();
    finish_rule();
  endtask
