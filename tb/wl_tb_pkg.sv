// Wavellite-NIR bench state and checks
`timescale 1ns/1ps

package wl_tb_pkg;

  localparam int PORTS = 8;
  localparam int STAGE_DEPTH = 4;
  localparam int SYNC_PERIOD = 256;
  localparam int PAD_IDLE_CYCLES = 8;
  localparam int FIFO_CHANNELS = 6;
  localparam int CH_IRQ = 6;
  localparam int CH_PINS = 7;
  localparam longint unsigned STAMP_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // record kinds
  localparam int KIND_SYNC = 8;
  localparam int KIND_SYNC_INVALID = 9;
  localparam int KIND_BASE = 10;
  localparam int KIND_START = 11;
  localparam int KIND_PAD = 15;

  // vector entries written by model/gen_cases.py
  localparam int VECTOR_ENTRIES = 32768;
  localparam int TYPE_PARAM = 8'h01;
  localparam int TYPE_EVENT = 8'h02;
  localparam int TYPE_WORD = 8'h03;
  localparam int TYPE_IMAGE = 8'h04;
  localparam int TYPE_RELEASE = 8'h05;
  localparam int TYPE_END = 8'hFF;
  localparam int PARAM_IRQ = 1;
  localparam int PARAM_PINS = 2;
  localparam int PARAM_END_CYCLE = 3;
  localparam int PARAM_PERIOD_PS = 4;
  localparam int PARAM_LATE_MASK = 5;
  localparam int PARAM_IMAGE_WORDS = 6;
  localparam int PARAM_START_DELAY = 7;
  localparam longint unsigned NO_CYCLE = 64'hFFFF_FFFF;

  // registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LATE = 12'h008;
  localparam logic [11:0] REG_LOST = 12'h00C;
  localparam logic [11:0] REG_TRACE_BASE_LO = 12'h010;
  localparam logic [11:0] REG_TRACE_BASE_HI = 12'h014;
  localparam logic [11:0] REG_TRACE_SIZE = 12'h018;
  localparam logic [11:0] REG_REPLAY_LEN = 12'h01C;
  localparam logic [11:0] REG_TRACE_COUNT = 12'h020;

  // Events older than this many port cycles at a reset must already be in
  // the log: the capture stage, the queues, the packer and the buffers hold
  // far less, and the reset runs keep the log from filling.
  localparam longint unsigned LOSS_WINDOW = 512;

  // An epoch is the time from one ev_start to the next; stamps count within it
  typedef struct {
    int epoch;
    longint unsigned stamp;
    int channel;
    logic [63:0] value;
  } event_t;

  typedef struct {
    int kind;
    longint unsigned stamp;
    logic [63:0] payload;
  } record_t;

  // run state
  string test_name = "";
  int errors = 0;
  string first_error = "";
  bit checks_on = 0;

  // vectors
  logic [159:0] vectors [VECTOR_ENTRIES];
  int vector_count = 0;

  // events the dut sampled and words that reached trace memory, per port
  event_t pushed [PORTS][$];
  logic [127:0] trace [PORTS][$];
  record_t decoded [PORTS][$];

  // cluster settings
  logic [31:0] initial_irq [PORTS];
  logic [31:0] initial_pins [PORTS];
  bit use_vectors [PORTS];
  bit vector_traffic [PORTS];
  int push_permille [PORTS];
  int level_permille [PORTS];
  bit random_traffic [PORTS];
  bit sync_ties [PORTS];
  int burst_channel [PORTS];
  int burst_left [PORTS];
  int steady_period [PORTS];
  longint unsigned lone_cycle [PORTS];
  int group_period [PORTS];
  int overrun_left [PORTS];
  bit start_request [PORTS];
  bit replay_check [PORTS];
  bit replay_from_trace [PORTS];
  int replay_pulse_target [PORTS];
  bit throttle_expected [PORTS];
  bit backlog_check [PORTS];

  // cluster status
  bit started [PORTS];
  longint unsigned count [PORTS];
  int throttle_cycles [PORTS];
  int burst_throttled [PORTS];
  int accepted [PORTS];
  int releases_left [PORTS];
  int lost_events [PORTS];
  int epoch [PORTS];
  realtime epoch_time [PORTS][$];
  real port_period [PORTS];

  // stream rules, per port
  bit allow_loss [PORTS];
  longint unsigned keep_before [PORTS];
  bit overrun_loss [PORTS];
  int overrun_epoch [PORTS];
  longint unsigned overrun_first [PORTS];
  longint unsigned overrun_last [PORTS];
  bit stop_prefix [PORTS];
  longint unsigned stop_cycle [PORTS];
  longint unsigned stop_latest [PORTS];
  longint unsigned record_request [PORTS];
  longint unsigned record_pulse [PORTS];
  int record_epoch [PORTS];
  bit reset_unaligned [PORTS];

  // Replay plan, per port and channel
  // The epoch is the replay ev_start that a record is timed against. An
  // untimed record goes out in that epoch as soon as it is unpacked.
  typedef struct {
    int epoch;
    bit timed;
    bit optional;
    longint unsigned stamp;
    logic [63:0] value;
  } planned_t;

  planned_t planned [PORTS][8][$];
  longint unsigned plan_pulse_at [PORTS][$];
  bit plan_check [PORTS];
  bit replay_unchecked [PORTS];
  int plan_epoch [PORTS];
  int plan_released [PORTS];
  int plan_dropped [PORTS];
  bit plan_failed [PORTS];
  string run_rule = "";

  // count at which each ev_start was sampled, in the epoch before it
  longint unsigned start_edge [PORTS][$];

  // trace words in memory order with their byte addresses, and for each
  // decoded record the words that hold its first and last byte
  longint unsigned trace_address [PORTS][$];
  int decoded_first [PORTS][$];
  int decoded_last [PORTS][$];
  int cut_records [PORTS];

  // timebase replica
  realtime tb_edges [$];
  realtime tb_reset_start [$];
  realtime tb_reset_end [$];

  // trace memory
  logic [255:0] memory [longint unsigned];

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Vectors

  function automatic int entry_type(int i);
    return int'(vectors[i][159:152]);
  endfunction

  function automatic int entry_port(int i);
    return int'(vectors[i][151:144]);
  endfunction

  function automatic int entry_aux(int i);
    return int'(vectors[i][143:128]);
  endfunction

  function automatic longint unsigned entry_cycle(int i);
    return longint'(vectors[i][127:96]);
  endfunction

  function automatic longint unsigned entry_latest(int i);
    return longint'(vectors[i][95:64]);
  endfunction

  function automatic logic [63:0] entry_value(int i);
    return vectors[i][63:0];
  endfunction

  function automatic void load_vectors(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < VECTOR_ENTRIES; i++)
      vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < VECTOR_ENTRIES && entry_type(vector_count) != TYPE_END)
      vector_count++;
    if (vector_count == VECTOR_ENTRIES || vector_count == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end
    note($sformatf("read %0d entries from %s", vector_count, path));
  endfunction

  function automatic logic [63:0] param(int key, int port, logic [63:0] fallback);
    for (int i = 0; i < vector_count; i++)
      if (entry_type(i) == TYPE_PARAM && entry_aux(i) == key && entry_port(i) == port)
        return entry_value(i);
    return fallback;
  endfunction

  // Levels

  function automatic logic [31:0] level_at(int port, int channel, int at_epoch, longint unsigned stamp);
    logic [31:0] level;
    level = channel == CH_IRQ ? initial_irq[port] : initial_pins[port];
    foreach (pushed[port][i])
      if (pushed[port][i].channel == channel &&
          (pushed[port][i].epoch < at_epoch || (pushed[port][i].epoch == at_epoch && pushed[port][i].stamp <= stamp)))
        level = pushed[port][i].value[31:0];
    return level;
  endfunction

  // Timebase

  function automatic longint unsigned tb_count_at(realtime t);
    longint unsigned n;
    realtime origin;
    n = 0;
    origin = 0;
    foreach (tb_reset_end[i])
      if (tb_reset_end[i] <= t)
        origin = tb_reset_end[i];
    foreach (tb_edges[i])
      if (tb_edges[i] > origin && tb_edges[i] <= t)
        n++;
    return n;
  endfunction

  // Sync records must be invalid from a timebase reset until 4 clk_tb cycles
  // after it ends, and valid again well after; in between either is right.
  function automatic int sync_rule(realtime t);
    foreach (tb_reset_start[i]) begin
      realtime ends;
      ends = i < tb_reset_end.size() ? tb_reset_end[i] : 1.0e12;
      if (t >= tb_reset_start[i] + 24.0 && t <= ends + 16.0)
        return KIND_SYNC_INVALID;
      if (t >= tb_reset_start[i] - 4.0 && t <= ends + 256.0)
        return 0;
    end
    return KIND_SYNC;
  endfunction

  // bench_stamp is the port edge of the record in the bench's own count
  function automatic void check_sync(int port, int at_epoch, longint unsigned bench_stamp, record_t r);
    realtime t;
    longint unsigned now;
    int rule;
    if (at_epoch >= epoch_time[port].size()) begin
      error($sformatf("port %0d: sync record in epoch %0d, which never began", port, at_epoch));
      return;
    end
    t = epoch_time[port][at_epoch] + port_period[port] * real'(bench_stamp);
    rule = sync_rule(t);
    if (rule != 0 && rule != r.kind) begin
      error($sformatf("port %0d: sync at stamp %0d (%0.1f ns) has kind %0d, expected %0d",
                      port, r.stamp, t, r.kind, rule));
      return;
    end
    if (r.kind == KIND_SYNC) begin
      now = tb_count_at(t);
      if (r.payload > now + 1 || r.payload + 12 < now)
        error($sformatf("port %0d: sync at stamp %0d carries timebase %0d, expected %0d or a few less",
                        port, r.stamp, r.payload, now));
    end
  endfunction

  // Words to records

  function automatic int record_length(logic [7:0] header);
    int kind;
    int dsize;
    int psize;
    int length;
    kind = int'(header[3:0]);
    dsize = int'(header[5:4]);
    psize = int'(header[7:6]);
    if (kind < FIFO_CHANNELS || kind == KIND_SYNC || kind == KIND_SYNC_INVALID || kind == KIND_BASE)
      if (psize != 2)
        return 0;
    if ((kind == CH_IRQ || kind == CH_PINS) && psize != 1)
      return 0;
    if ((kind == KIND_START || kind == KIND_PAD) && psize != 0)
      return 0;
    if (kind > KIND_START && kind != KIND_PAD)
      return 0;
    if ((kind <= KIND_SYNC_INVALID) == (dsize == 3))
      return 0;
    length = 1;
    length += dsize == 0 ? 1 : dsize == 1 ? 2 : dsize == 2 ? 4 : 0;
    length += psize == 1 ? 4 : psize == 2 ? 8 : 0;
    return length;
  endfunction

  // Returns 0 when the words do not form a stream.  A word whose first record
  // does not continue the stream is allowed only with allow_gap, and the
  // record after it must then be a base record.
  function automatic bit decode_port(int port, bit allow_gap);
    byte unsigned stream [$];
    int stream_word [$];
    longint unsigned previous;
    bit have_previous;
    bit gap;
    bit after_pad;
    decoded[port].delete();
    decoded_first[port].delete();
    decoded_last[port].delete();
    cut_records[port] = 0;
    have_previous = 0;
    gap = 0;
    after_pad = 0;
    previous = 0;
    foreach (trace[port][w]) begin
      logic [127:0] word;
      int offset;
      int expected;
      int pending;
      int first;
      word = trace[port][w];
      if (word[7] || int'(word[6:4]) != port) begin
        error($sformatf("port %0d: word %0d has header %02x", port, w, word[7:0]));
        return 0;
      end
      offset = int'(word[3:0]);
      pending = 0;
      if (stream.size() > 0)
        pending = record_length(stream[0]) - stream.size();
      expected = pending < 15 ? pending + 1 : 0;
      first = 1;
      if (offset != expected) begin
        if (!allow_gap) begin
          error($sformatf("port %0d: word %0d starts a record at byte %0d, expected %0d",
                          port, w, offset, expected));
          return 0;
        end
        if (stream.size() > 0)
          cut_records[port]++;
        stream.delete();
        stream_word.delete();
        gap = 1;
        after_pad = 0;
        if (offset == 0)
          continue;
        first = offset;
      end
      for (int b = first; b < 16; b++) begin
        stream.push_back(word[8*b +: 8]);
        stream_word.push_back(w);
      end
      while (stream.size() > 0) begin
        record_t r;
        int length;
        int dsize;
        int nd;
        longint unsigned delta;
        length = record_length(stream[0]);
        if (length == 0) begin
          error($sformatf("port %0d: word %0d has record header %02x", port, w, stream[0]));
          return 0;
        end
        if (stream.size() < length)
          break;
        r.kind = int'(stream[0][3:0]);
        if (r.kind == KIND_PAD) begin
          stream.delete();
          stream_word.delete();
          after_pad = 1;
          break;
        end
        dsize = int'(stream[0][5:4]);
        nd = dsize == 0 ? 1 : dsize == 1 ? 2 : dsize == 2 ? 4 : 0;
        delta = 0;
        for (int i = 0; i < nd; i++)
          delta |= longint'(stream[1 + i]) << (8 * i);
        r.payload = 0;
        for (int i = 0; i < length - 1 - nd; i++)
          r.payload |= 64'(stream[1 + nd + i]) << (8 * i);
        if (nd > 0 && ((dsize == 1 && delta < 256) || (dsize == 2 && delta < 65536)))
          error($sformatf("port %0d: delta %0d not in its smallest size", port, delta));

        // A pad closes a word only after 8 cycles without a record, or at the stop
        if (after_pad && nd > 0 && delta < PAD_IDLE_CYCLES)
          error($sformatf("port %0d: record of kind %0d behind a pad, only %0d cycles after the record ahead of it",
                          port, r.kind, delta));
        after_pad = 0;
        if (gap && r.kind != KIND_BASE) begin
          error($sformatf("port %0d: record of kind %0d after a gap in the stream, expected a base record",
                          port, r.kind));
          return 0;
        end
        gap = 0;
        if (r.kind == KIND_BASE) begin
          if (r.payload[62:48] != 0)
            error($sformatf("port %0d: base payload %016x has bits set in 62..48", port, r.payload));
          r.stamp = r.payload & STAMP_MASK;
        end else if (r.kind == KIND_START) begin
          r.stamp = 0;
        end else begin
          if (!have_previous) begin
            error($sformatf("port %0d: record of kind %0d before any base record", port, r.kind));
            return 0;
          end
          r.stamp = (previous + delta) & STAMP_MASK;
        end
        previous = r.stamp;
        have_previous = 1;
        decoded[port].push_back(r);
        decoded_first[port].push_back(stream_word[0]);
        decoded_last[port].push_back(stream_word[length - 1]);
        repeat (length) begin
          void'(stream.pop_front());
          void'(stream_word.pop_front());
        end
      end
    end
    if (stream.size() > 0) begin
      error($sformatf("port %0d: stream ends inside a record", port));
      return 0;
    end
    return 1;
  endfunction

  // Records against the events the dut sampled

  // Index of the interrupt level record that follows the base at i, behind
  // the pushes of the base's stamp; -1 if the stream breaks the rule
  function automatic int level_index(int port, int i);
    int j;
    j = i + 1;
    while (j < decoded[port].size() && decoded[port][j].kind < FIFO_CHANNELS &&
           decoded[port][j].stamp == decoded[port][i].stamp)
      j++;
    if (j + 1 >= decoded[port].size() || decoded[port][j].kind != CH_IRQ || decoded[port][j + 1].kind != CH_PINS ||
        decoded[port][j].stamp != decoded[port][i].stamp || decoded[port][j + 1].stamp != decoded[port][i].stamp) begin
      error($sformatf("port %0d: base record at %0d not followed by the interrupt and pin levels", port,
                      decoded[port][i].stamp));
      return -1;
    end
    return j;
  endfunction

  function automatic void check_level_pair(int port, int j, logic [31:0] irq, logic [31:0] pins);
    if (decoded[port][j].payload[31:0] != irq || decoded[port][j + 1].payload[31:0] != pins)
      error($sformatf("port %0d: level records %08x %08x at %0d, expected %08x %08x", port,
                      decoded[port][j].payload[31:0], decoded[port][j + 1].payload[31:0],
                      decoded[port][j].stamp, irq, pins));
  endfunction

  // An event that the overrun of a cluster ignoring throttle may have lost
  function automatic bit overrun_dropped(int port, int e);
    return overrun_loss[port] && pushed[port][e].epoch == overrun_epoch[port] &&
           pushed[port][e].stamp >= overrun_first[port] && pushed[port][e].stamp <= overrun_last[port];
  endfunction

  function automatic bit same_event(event_t e, record_t r);
    return e.channel == r.kind && (r.kind < FIFO_CHANNELS ? e.value == r.payload : e.value[31:0] == r.payload[31:0]);
  endfunction

  function automatic void check_port(int port);
    int i;
    int next;
    int levels_at;
    int rebases;
    int lost;
    int at_epoch;
    longint offset;
    bit offset_known;
    longint unsigned next_sync;
    bit sync_after_base;
    bit unaligned;
    if (!decode_port(port, allow_loss[port]))
      return;
    if (decoded[port].size() < 4 || decoded[port][0].kind != KIND_BASE) begin
      error($sformatf("port %0d: stream does not open with a base record", port));
      return;
    end

    // record start: base at the count when recording began, then the levels
    if (decoded[port][0].payload[63])
      error($sformatf("port %0d: base record at record start says the count has no origin", port));
    if (decoded[port][0].stamp < record_request[port] || decoded[port][0].stamp > record_pulse[port])
      error($sformatf("port %0d: base record at %0d, recording was requested at %0d and ev_start came at %0d",
                      port, decoded[port][0].stamp, record_request[port], record_pulse[port]));
    levels_at = level_index(port, 0);
    if (levels_at != 1)
      return;
    check_level_pair(port, 1, initial_irq[port], initial_pins[port]);
    if (decoded[port][3].kind != KIND_START) begin
      error($sformatf("port %0d: record of kind %0d before the start record", port, decoded[port][3].kind));
      return;
    end

    // events in order, sync records every 256 cycles, bases after resets
    i = 4;
    at_epoch = record_epoch[port];
    offset = 0;
    offset_known = 1;
    next = 0;
    while (next < pushed[port].size() && pushed[port][next].epoch < at_epoch)
      next++;
    next_sync = 0;
    sync_after_base = 0;
    levels_at = -1;
    rebases = 0;
    lost = 0;
    unaligned = reset_unaligned[port];
    while (i < decoded[port].size()) begin
      record_t r;
      longint unsigned bench_stamp;
      r = decoded[port][i];
      bench_stamp = r.stamp + offset;
      if (stop_prefix[port] && r.kind <= KIND_SYNC_INVALID && offset_known && at_epoch == epoch[port] &&
          bench_stamp > stop_latest[port]) begin
        error($sformatf("port %0d: record of kind %0d at %0d, after recording stopped at %0d at the latest",
                        port, r.kind, bench_stamp, stop_latest[port]));
        return;
      end
      if (i == levels_at || i == levels_at + 1) begin
        i++;
      end else if (r.kind == KIND_SYNC || r.kind == KIND_SYNC_INVALID) begin
        if (r.stamp != next_sync && !(sync_after_base && r.stamp == next_sync + SYNC_PERIOD))
          error($sformatf("port %0d: sync record at %0d, expected one at %0d", port, r.stamp, next_sync));
        sync_after_base = 0;
        while (next < pushed[port].size() && overrun_dropped(port, next) && pushed[port][next].stamp <= bench_stamp) begin
          lost++;
          next++;
        end
        if (next < pushed[port].size() && pushed[port][next].epoch == at_epoch && offset_known &&
            pushed[port][next].stamp <= bench_stamp)
          error($sformatf("port %0d: sync record at %0d ahead of an event at %0d",
                          port, r.stamp, pushed[port][next].stamp - offset));
        if (offset_known)
          check_sync(port, at_epoch, bench_stamp, r);
        next_sync = r.stamp + SYNC_PERIOD;
        i++;
      end else if (r.kind == KIND_BASE) begin
        if (!allow_loss[port]) begin
          error($sformatf("port %0d: base record at %0d without a reset", port, r.stamp));
          return;
        end
        rebases++;
        levels_at = level_index(port, i);
        if (levels_at < 0)
          return;
        if (r.payload[63] != unaligned)
          error($sformatf("port %0d: base record after the reset has bit 63 %0d, expected %0d", port,
                          r.payload[63], unaligned));

        // without an origin, the first event after the base gives the offset
        if (r.payload[63]) begin
          offset_known = 0;
          for (int k = i + 1; k < decoded[port].size() && !offset_known; k++) begin
            if (k == levels_at || k == levels_at + 1 || decoded[port][k].kind > CH_PINS)
              continue;
            for (int e = next; e < pushed[port].size() && pushed[port][e].epoch == at_epoch; e++)
              if (same_event(pushed[port][e], decoded[port][k])) begin
                offset = longint'(pushed[port][e].stamp) - longint'(decoded[port][k].stamp);
                offset_known = 1;
                break;
              end
            if (!offset_known) begin
              error($sformatf("port %0d: record of channel %0d after the reset matches no event",
                              port, decoded[port][k].kind));
              return;
            end
          end
        end
        bench_stamp = r.stamp + offset;
        if (offset_known)
          check_level_pair(port, levels_at, level_at(port, CH_IRQ, at_epoch, bench_stamp),
                           level_at(port, CH_PINS, at_epoch, bench_stamp));
        while (next < pushed[port].size() && pushed[port][next].epoch == at_epoch &&
               (!offset_known || pushed[port][next].stamp < bench_stamp)) begin
          if (pushed[port][next].stamp < keep_before[port])
            error($sformatf("port %0d: event of channel %0d at %0d lost, older than the reset window",
                            port, pushed[port][next].channel, pushed[port][next].stamp));
          lost++;
          next++;
        end

        // a sync due at the base stamp itself may or may not follow it
        next_sync = (r.stamp + SYNC_PERIOD - 1) & ~longint'(SYNC_PERIOD - 1);
        sync_after_base = r.stamp % SYNC_PERIOD == 0;
        i++;
      end else if (r.kind == KIND_START) begin
        while (next < pushed[port].size() && overrun_dropped(port, next)) begin
          lost++;
          next++;
        end
        if (next < pushed[port].size() && pushed[port][next].epoch == at_epoch) begin
          error($sformatf("port %0d: event of channel %0d at %0d missing before the start record", port,
                          pushed[port][next].channel, pushed[port][next].stamp));
          return;
        end
        at_epoch++;
        if (rebases > 0)
          unaligned = 0;
        offset = 0;
        offset_known = 1;
        next_sync = 0;
        sync_after_base = 0;
        i++;
      end else if (r.kind <= CH_PINS) begin
        // Pass over the events that an overrun lost, up to the one that the record shows
        while (next < pushed[port].size() && overrun_dropped(port, next) &&
               !(pushed[port][next].stamp == bench_stamp && same_event(pushed[port][next], r))) begin
          lost++;
          next++;
        end
        if (next >= pushed[port].size()) begin
          error($sformatf("port %0d: record of channel %0d at %0d that no event matches",
                          port, r.kind, r.stamp));
          return;
        end
        if (pushed[port][next].epoch != at_epoch || pushed[port][next].stamp != bench_stamp ||
            !same_event(pushed[port][next], r)) begin
          error($sformatf("port %0d: record %0d is channel %0d at %0d (%016x), expected channel %0d at %0d (%016x)",
                          port, i, r.kind, bench_stamp, r.payload, pushed[port][next].channel,
                          pushed[port][next].stamp, pushed[port][next].value));
          return;
        end
        next++;
        i++;
      end else begin
        error($sformatf("port %0d: unexpected record of kind %0d at %0d", port, r.kind, r.stamp));
        return;
      end
    end

    // every event up to the stop
    while (next < pushed[port].size()) begin
      if (overrun_dropped(port, next)) begin
        lost++;
        next++;
        continue;
      end
      if (!stop_prefix[port] || pushed[port][next].epoch != epoch[port] ||
          pushed[port][next].stamp < stop_cycle[port]) begin
        error($sformatf("port %0d: event of channel %0d at %0d missing from trace memory (%0d more after it)",
                        port, pushed[port][next].channel, pushed[port][next].stamp,
                        pushed[port].size() - next - 1));
        return;
      end
      next++;
    end
    lost_events[port] = lost;
    if (allow_loss[port] && rebases == 0)
      error($sformatf("port %0d: no base record after the reset", port));
    note($sformatf("port %0d: %0d words, %0d records, %0d events, %0d lost", port, trace[port].size(),
                   decoded[port].size(), pushed[port].size(), lost));
  endfunction

  // Replay plan

  // Read beats that the trace memory answers with SLVERR in the planned replay, ascending
  longint unsigned error_beats [$];

  // Build the port's plan from its decoded trace, as the replay states of
  // the interface release it. A record that ends at or behind a read beat
  // answered with an error may be dropped, and so may every later record of
  // the port up to the first base or start record that begins behind that
  // beat. Returns 0 when a beat cuts a base or start record, whose loss
  // would leave the replay pulses undefined.
  function automatic bit plan_port(int port);
    int replay_epoch;
    int rec_epoch;
    int beat;
    bit aligned;
    bit dropping;
    for (int c = 0; c < 8; c++)
      planned[port][c].delete();
    plan_pulse_at[port].delete();
    replay_epoch = 0;
    rec_epoch = record_epoch[port] - 1;
    aligned = 0;
    dropping = 0;
    beat = 0;
    foreach (decoded[port][i]) begin
      record_t r;
      longint unsigned first;
      longint unsigned last;
      bit marker;
      r = decoded[port][i];
      first = trace_address[port][decoded_first[port][i]];
      last = trace_address[port][decoded_last[port][i]];
      marker = r.kind == KIND_BASE || r.kind == KIND_START;

      // a marker behind a beat ends the drop, and is checked against the next beat in turn
      while (beat < error_beats.size()) begin
        if (marker && first < error_beats[beat] + 32 && last >= error_beats[beat])
          return 0;
        if (last >= error_beats[beat])
          dropping = 1;
        if (!(dropping && marker && first >= error_beats[beat] + 32))
          break;
        dropping = 0;
        beat++;
      end

      // Move the release state at each marker, and let every start record wait for its own ev_start
      if (r.kind == KIND_START) begin
        rec_epoch++;
        replay_epoch++;
        aligned = 1;
        if (replay_epoch > 1)
          plan_pulse_at[port].push_back(start_edge[port][rec_epoch] + 20);
      end else if (r.kind == KIND_BASE) begin
        if (r.payload[63]) begin
          aligned = 0;
        end else if (!aligned) begin
          replay_epoch++;
          aligned = 1;
        end
      end else if (r.kind <= CH_PINS) begin
        planned[port][r.kind].push_back('{replay_epoch, aligned, dropping, r.stamp, r.payload});
      end
    end
    return 1;
  endfunction

  function automatic int plan_left(int port, bit required_only);
    int left;
    left = 0;
    for (int c = 0; c < 8; c++)
      foreach (planned[port][c][i])
        if (!required_only || !planned[port][c][i].optional)
          left++;
    return left;
  endfunction

  // Word for word against the model's words

  function automatic void compare_words(int port);
    int k;
    k = 0;
    for (int i = 0; i < vector_count; i++) begin
      logic [127:0] expected;
      logic [15:0] mask;
      if (entry_type(i) != TYPE_WORD || entry_port(i) != port)
        continue;
      expected = vectors[i][127:0];
      mask = vectors[i][143:128];
      if (k >= trace[port].size()) begin
        error($sformatf("port %0d: %0d words in trace memory, the model expects more", port, k));
        return;
      end
      for (int b = 0; b < 16; b++)
        if (mask[b] && trace[port][k][8*b +: 8] != expected[8*b +: 8]) begin
          error($sformatf("port %0d: word %0d is %032x, expected %032x (byte mask %04x)",
                          port, k, trace[port][k], expected, mask));
          return;
        end
      k++;
    end
    if (k != trace[port].size())
      error($sformatf("port %0d: %0d words in trace memory, the model expects %0d", port,
                      trace[port].size(), k));
    else
      note($sformatf("port %0d: %0d words equal the model's", port, k));
  endfunction

endpackage
