// Wavellite-NIR cluster model
`timescale 1ns/1ps

module wl_tb_cluster
  import wl_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ev_start,
  output logic [5:0]   ev_push,
  output logic [383:0] ev_data,
  output logic [31:0]  ev_irq,
  output logic [31:0]  ev_pins,
  input  logic         throttle,
  input  logic [5:0]   rp_push,
  input  logic [383:0] rp_data,
  input  logic [31:0]  rp_irq,
  input  logic [31:0]  rp_pins
);

  typedef struct {
    longint unsigned cycle;
    longint unsigned latest;
    bit late;
    logic [63:0] value;
  } release_t;

  event_t plan [$];
  longint unsigned slip = 0;
  bit slip_reported = 0;
  longint unsigned ideal [8][$];
  release_t expected [8][$];
  logic [63:0] ahead [8][$];
  bit expected_loaded = 0;
  logic [31:0] level [8];
  logic [31:0] level_ahead [8];
  bit ahead_open = 0;
  logic [383:0] rp_data_seen = '0;
  bit rp_data_valid = 0;
  logic [31:0] irq_seen = '0;
  logic [31:0] pins_seen = '0;
  bit throttled = 0;
  int reset_edges = 0;
  bit in_reset = 0;
  int replay_pulses = 0;
  logic [31:0] plan_level [8];
  bit plan_loaded = 0;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15 ^ (64'(PORT) << 32);

  initial begin
    ev_start = 0;
    ev_push = '0;
    ev_data = '0;
    ev_irq = '0;
    ev_pins = '0;
    for (int c = 0; c < 8; c++)
      level[c] = '0;
  end

  function automatic void load_plan();
    plan.delete();
    for (int i = 0; i < vector_count; i++)
      if (entry_type(i) == TYPE_EVENT && entry_port(i) == PORT)
        plan.push_back('{0, entry_cycle(i), entry_aux(i), entry_value(i)});
    slip = 0;
    slip_reported = 0;
  endfunction

  function automatic void load_releases();
    for (int c = 0; c < 8; c++) begin
      expected[c].delete();
      ahead[c].delete();
    end
    releases_left[PORT] = 0;
    level[CH_IRQ] = initial_irq[PORT];
    level[CH_PINS] = initial_pins[PORT];
    level_ahead[CH_IRQ] = rp_irq;
    level_ahead[CH_PINS] = rp_pins;
    rp_data_seen = rp_data;
    rp_data_valid = 1;

    // a replay of this run's own recording releases every event on its stamp
    if (replay_from_trace[PORT]) begin
      foreach (pushed[PORT][i])
        if (pushed[PORT][i].epoch == record_epoch[PORT]) begin
          expected[pushed[PORT][i].channel].push_back('{pushed[PORT][i].stamp, 0, 0, pushed[PORT][i].value});
          releases_left[PORT]++;
        end
      expected_loaded = 1;
      return;
    end

    for (int i = 0; i < vector_count; i++) begin
      release_t r;
      int channel;
      if (entry_type(i) != TYPE_RELEASE || entry_port(i) != PORT)
        continue;
      channel = entry_aux(i) & 15;
      r.cycle = entry_cycle(i);
      r.latest = entry_latest(i);
      r.late = entry_aux(i)[8];
      r.value = entry_value(i);
      if (r.cycle == NO_CYCLE) begin
        ahead[channel].push_back(r.value);
        ahead_open = 1;
        if (channel >= FIFO_CHANNELS)
          level[channel] = r.value[31:0];
        continue;
      end
      expected[channel].push_back(r);
      releases_left[PORT]++;
    end
    expected_loaded = 1;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Replay: every release on its cycle
  function automatic void check_replay(longint unsigned n);
    for (int c = 0; c < FIFO_CHANNELS; c++) begin
      bit push;
      push = rp_push[c];
      if (push) begin
        if (expected[c].size() > 0 &&
            ((!expected[c][0].late && expected[c][0].cycle == n) ||
             (expected[c][0].late && n >= expected[c][0].cycle && n <= expected[c][0].latest))) begin
          if (rp_data[64*c +: 64] != expected[c][0].value)
            error($sformatf("port %0d: rp_data lane %0d is %016x at cycle %0d, expected %016x",
                            PORT, c, rp_data[64*c +: 64], n, expected[c][0].value));
          void'(expected[c].pop_front());
          releases_left[PORT]--;
        end else begin
          error($sformatf("port %0d: rp_push[%0d] at cycle %0d, next release of that FIFO is at %0d",
                          PORT, c, n, expected[c].size() > 0 ? expected[c][0].cycle : 0));
        end
      end else if (expected[c].size() > 0) begin
        if ((!expected[c][0].late && expected[c][0].cycle == n) ||
            (expected[c][0].late && n > expected[c][0].latest)) begin
          error($sformatf("port %0d: FIFO %0d not released at cycle %0d (%016x)",
                          PORT, c, expected[c][0].late ? expected[c][0].latest : n, expected[c][0].value));
          void'(expected[c].pop_front());
          releases_left[PORT]--;
        end
      end
      if (rp_data_valid && !push && rp_data[64*c +: 64] != rp_data_seen[64*c +: 64])
        error($sformatf("port %0d: rp_data lane %0d changed at cycle %0d without a push", PORT, c, n));
    end
    rp_data_seen = rp_data;
    rp_data_valid = 1;

    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      value = c == CH_IRQ ? rp_irq : rp_pins;
      while (expected[c].size() > 0 && expected[c][0].late && expected[c][0].value[31:0] == level[c]) begin
        void'(expected[c].pop_front());
        releases_left[PORT]--;
      end
      if (expected[c].size() > 0 && !expected[c][0].late && expected[c][0].cycle == n) begin
        if (value != expected[c][0].value[31:0])
          error($sformatf("port %0d: %s is %08x at cycle %0d, expected %08x", PORT,
                          c == CH_IRQ ? "rp_irq" : "rp_pins", value, n, expected[c][0].value[31:0]));
        level[c] = expected[c][0].value[31:0];
        void'(expected[c].pop_front());
        releases_left[PORT]--;
      end else if (expected[c].size() > 0 && expected[c][0].late && value == expected[c][0].value[31:0] &&
                   n >= expected[c][0].cycle) begin
        level[c] = value;
        void'(expected[c].pop_front());
        releases_left[PORT]--;
      end else begin
        if (value !== level[c])
          error($sformatf("port %0d: %s changed to %08x at cycle %0d, expected %08x", PORT,
                          c == CH_IRQ ? "rp_irq" : "rp_pins", value, n, level[c]));
        if (expected[c].size() > 0 && expected[c][0].late && n > expected[c][0].latest) begin
          error($sformatf("port %0d: late %s release %08x missing by cycle %0d", PORT,
                          c == CH_IRQ ? "interrupt" : "pin", expected[c][0].value[31:0], n));
          void'(expected[c].pop_front());
          releases_left[PORT]--;
        end
      end
    end
  endfunction

  // Replay before cycle zero: the records ahead of the start record, in stream order
  // Each goes out as soon as the port has unpacked it, so only the order and
  // the values are known. Two level records of one value show as one change.
  function automatic void check_ahead();
    int left;
    for (int c = 0; c < FIFO_CHANNELS; c++) begin
      if (rp_push[c]) begin
        if (ahead[c].size() == 0)
          error($sformatf("port %0d: rp_push[%0d] before cycle zero, no record ahead of the start record is left",
                          PORT, c));
        else if (rp_data[64*c +: 64] != ahead[c][0])
          error($sformatf("port %0d: rp_data lane %0d is %016x before cycle zero, expected %016x", PORT, c,
                          rp_data[64*c +: 64], ahead[c][0]));
        if (ahead[c].size() > 0)
          void'(ahead[c].pop_front());
      end else if (rp_data_valid && rp_data[64*c +: 64] != rp_data_seen[64*c +: 64]) begin
        error($sformatf("port %0d: rp_data lane %0d changed before cycle zero without a push", PORT, c));
      end
    end
    rp_data_seen = rp_data;
    rp_data_valid = 1;

    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      value = c == CH_IRQ ? rp_irq : rp_pins;
      if (value != level_ahead[c]) begin
        while (ahead[c].size() > 0 && ahead[c][0][31:0] == level_ahead[c])
          void'(ahead[c].pop_front());
        if (ahead[c].size() > 0 && ahead[c][0][31:0] == value)
          void'(ahead[c].pop_front());
        else
          error($sformatf("port %0d: %s changed to %08x before cycle zero, expected %08x", PORT,
                          c == CH_IRQ ? "rp_irq" : "rp_pins", value,
                          ahead[c].size() > 0 ? ahead[c][0][31:0] : level_ahead[c]));
        level_ahead[c] = value;
      end
    end

    left = 0;
    for (int c = 0; c < 8; c++)
      left += ahead[c].size();
    if (left == 0 && ahead_open) begin
      note($sformatf("port %0d: every record ahead of the start record released", PORT));
      ahead_open = 0;
    end
  endfunction

  // Every record ahead of the start record must be out by cycle zero
  function automatic void check_ahead_done();
    int left;
    for (int c = CH_IRQ; c <= CH_PINS; c++)
      while (ahead[c].size() > 0 && ahead[c][0][31:0] == level_ahead[c])
        void'(ahead[c].pop_front());
    left = 0;
    for (int c = 0; c < 8; c++)
      left += ahead[c].size();
    if (left > 0)
      error($sformatf("port %0d: %0d records ahead of the start record not released by cycle zero", PORT, left));
  endfunction

  // Replay against a plan

  // A record stamped 0 goes out one cycle late, as the interface says
  function automatic longint unsigned due_cycle(planned_t e);
    return e.stamp == 0 ? 1 : e.stamp;
  endfunction

  function automatic bit on_time(planned_t e, longint unsigned n);
    return e.epoch == plan_epoch[PORT] && (!e.timed || due_cycle(e) == n);
  endfunction

  function automatic bit overdue(planned_t e, longint unsigned n);
    return e.epoch < plan_epoch[PORT] || (e.timed && e.epoch == plan_epoch[PORT] && due_cycle(e) < n);
  endfunction

  function automatic string describe(int c);
    planned_t e;
    if (planned[PORT][c].size() == 0)
      return "none is left";
    e = planned[PORT][c][0];
    if (e.timed)
      return $sformatf("next %016x at stamp %0d of replay epoch %0d", e.value, e.stamp, e.epoch);
    return $sformatf("next %016x, untimed in replay epoch %0d", e.value, e.epoch);
  endfunction

  function automatic void plan_error(string message);
    error($sformatf("port %0d: %s", PORT, message));
    plan_failed[PORT] = 1;
  endfunction

  // Check that every release is the next recorded record of its channel, on
  // its stamp. A record marked optional may be missing, but never out of place.
  function automatic void check_plan(longint unsigned n);
    for (int c = 0; c < FIFO_CHANNELS; c++) begin
      if (plan_failed[PORT])
        return;
      if (rp_push[c]) begin
        bit matched;
        matched = 0;
        while (planned[PORT][c].size() > 0 && !matched) begin
          if (on_time(planned[PORT][c][0], n) && planned[PORT][c][0].value == rp_data[64*c +: 64]) begin
            matched = 1;
            plan_released[PORT]++;
          end else if (planned[PORT][c][0].optional) begin
            plan_dropped[PORT]++;
          end else begin
            break;
          end
          void'(planned[PORT][c].pop_front());
        end
        if (!matched)
          plan_error($sformatf("rp_push[%0d] at cycle %0d of replay epoch %0d with data %016x, which the trace does not hold there (%s)",
                               c, n, plan_epoch[PORT], rp_data[64*c +: 64], describe(c)));
      end else begin
        while (planned[PORT][c].size() > 0 && planned[PORT][c][0].optional && overdue(planned[PORT][c][0], n)) begin
          void'(planned[PORT][c].pop_front());
          plan_dropped[PORT]++;
        end
        if (planned[PORT][c].size() > 0 && overdue(planned[PORT][c][0], n))
          plan_error($sformatf("FIFO %0d not released by cycle %0d of replay epoch %0d (%s)", c, n, plan_epoch[PORT],
                               describe(c)));
      end
    end

    // A level record of the level already shown changes nothing
    for (int c = CH_IRQ; c <= CH_PINS; c++) begin
      logic [31:0] value;
      string name;
      if (plan_failed[PORT])
        return;
      value = c == CH_IRQ ? rp_irq : rp_pins;
      name = c == CH_IRQ ? "rp_irq" : "rp_pins";
      if (value !== plan_level[c]) begin
        bit matched;
        matched = 0;
        while (planned[PORT][c].size() > 0 && !matched) begin
          if (planned[PORT][c][0].value[31:0] == value && on_time(planned[PORT][c][0], n)) begin
            matched = 1;
            plan_released[PORT]++;
          end else if (planned[PORT][c][0].value[31:0] == plan_level[c]) begin
            plan_released[PORT]++;
          end else if (planned[PORT][c][0].optional) begin
            plan_dropped[PORT]++;
          end else begin
            break;
          end
          void'(planned[PORT][c].pop_front());
        end
        if (!matched)
          plan_error($sformatf("%s changed to %08x at cycle %0d of replay epoch %0d, which the trace does not hold there (%s)",
                               name, value, n, plan_epoch[PORT], describe(c)));
        plan_level[c] = value;
      end else begin
        while (planned[PORT][c].size() > 0 &&
               (planned[PORT][c][0].value[31:0] == plan_level[c] ||
                (planned[PORT][c][0].optional && overdue(planned[PORT][c][0], n)))) begin
          if (planned[PORT][c][0].value[31:0] == plan_level[c])
            plan_released[PORT]++;
          else
            plan_dropped[PORT]++;
          void'(planned[PORT][c].pop_front());
        end
        if (planned[PORT][c].size() > 0 && overdue(planned[PORT][c][0], n))
          plan_error($sformatf("%s not changed by cycle %0d of replay epoch %0d (%s)", name, n, plan_epoch[PORT],
                               describe(c)));
      end
    end
  endfunction

  // Ideal encoder: one record a cycle, oldest first, no latency
  function automatic void check_backlog(longint unsigned n);
    int best;
    best = -1;
    for (int c = 0; c < 8; c++)
      if (ideal[c].size() > 0 && ideal[c][0] < n &&
          (best < 0 || ideal[c][0] < ideal[best][0]))
        best = c;
    if (best >= 0)
      void'(ideal[best].pop_front());
    for (int c = 0; c < FIFO_CHANNELS; c++)
      if (ev_push[c])
        ideal[c].push_back(n);
    if (ev_irq != irq_seen)
      ideal[CH_IRQ].push_back(n);
    if (ev_pins != pins_seen)
      ideal[CH_PINS].push_back(n);
    for (int c = 0; c < 8; c++)
      if (ideal[c].size() > STAGE_DEPTH + 1) begin
        error($sformatf("port %0d: channel %0d holds at least %0d events at cycle %0d: throttle came too late",
                        PORT, c, ideal[c].size(), n));
        ideal[c].delete();
      end
  endfunction

  always @(posedge clk) begin
    longint unsigned n;
    logic [5:0] push;
    logic [383:0] data;
    logic [31:0] irq;
    logic [31:0] pins;
    bit pulse;

    // throttle stays high from a few cycles into a reset until the port runs
    throttled = throttle;
    if (!rst_n) begin
      reset_edges++;
      in_reset = 1;
      if (reset_edges > 6 && !throttle)
        error($sformatf("port %0d: throttle low during the port's reset", PORT));
    end else begin
      if (in_reset && !throttle)
        error($sformatf("port %0d: throttle low in the first cycle after the port's reset", PORT));
      in_reset = 0;
      reset_edges = 0;
    end
    if (checks_on && throttle_expected[PORT] && !throttle)
      error($sformatf("port %0d: throttle low during a reset of the log side", PORT));

    // count this edge as the dut does
    if (ev_start && replay_check[PORT])
      replay_pulses++;
    if (ev_start) begin
      start_edge[PORT].push_back(count[PORT] + 1);
      if (plan_check[PORT])
        plan_epoch[PORT]++;
      count[PORT] = 0;
      if (started[PORT])
        epoch[PORT]++;
      started[PORT] = 1;
      epoch_time[PORT].push_back($realtime);
      for (int c = 0; c < 8; c++)
        ideal[c].delete();
      rp_data_valid = 0;
    end else begin
      count[PORT] = count[PORT] + 1;
    end
    n = count[PORT];

    // log what the dut sampled at this edge
    if (started[PORT]) begin
      if (backlog_check[PORT])
        check_backlog(n);
      for (int c = 0; c < FIFO_CHANNELS; c++)
        if (ev_push[c]) begin
          pushed[PORT].push_back('{epoch[PORT], n, c, ev_data[64*c +: 64]});
          accepted[PORT]++;
        end
      if (ev_irq != irq_seen)
        pushed[PORT].push_back('{epoch[PORT], n, CH_IRQ, {32'h0, ev_irq}});
      if (ev_pins != pins_seen)
        pushed[PORT].push_back('{epoch[PORT], n, CH_PINS, {32'h0, ev_pins}});
      if (throttled)
        throttle_cycles[PORT]++;
      if (throttled && burst_left[PORT] > 0)
        burst_throttled[PORT]++;
    end
    irq_seen = ev_irq;
    pins_seen = ev_pins;

    // replay outputs
    if (!replay_check[PORT]) begin
      expected_loaded = 0;
      replay_pulses = 0;
    end
    if (replay_check[PORT] && !expected_loaded)
      load_releases();
    if (!plan_check[PORT])
      plan_loaded = 0;
    if (plan_check[PORT] && !plan_loaded) begin
      plan_level[CH_IRQ] = rp_irq;
      plan_level[CH_PINS] = rp_pins;
      plan_loaded = 1;
    end
    if (checks_on && rst_n) begin
      if (plan_check[PORT] || replay_unchecked[PORT]) begin
        if (plan_check[PORT])
          check_plan(n);
      end else if (replay_check[PORT] && replay_pulses == replay_pulse_target[PORT] && !ev_start)
        check_replay(n);
      else if (replay_check[PORT] && ev_start && replay_pulses == replay_pulse_target[PORT]) begin
        if (rp_push != 0)
          error($sformatf("port %0d: rp_push %02x at the ev_start edge", PORT, rp_push));
        if (!replay_from_trace[PORT])
          check_ahead_done();
        if (rp_irq !== level[CH_IRQ] || rp_pins !== level[CH_PINS])
          error($sformatf("port %0d: levels %08x %08x at ev_start, the records before the start record give %08x %08x",
                          PORT, rp_irq, rp_pins, level[CH_IRQ], level[CH_PINS]));
        rp_data_seen = rp_data;
        rp_data_valid = 1;
      end else if (replay_check[PORT] && !replay_from_trace[PORT] && replay_pulses < replay_pulse_target[PORT])
        check_ahead();
      else if (replay_check[PORT] && replay_pulses < replay_pulse_target[PORT] && rp_push != 0)
        error($sformatf("port %0d: rp_push %02x before the cluster's cycle zero, where the recording holds no push",
                        PORT, rp_push));
      else if (rp_push != 0)
        error($sformatf("port %0d: rp_push %02x outside replay", PORT, rp_push));
    end

    // next cycle's events
    push = '0;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    data = {noise, {noise[31:0], noise[63:32]}, ~noise, noise ^ 64'h5555_5555_5555_5555,
            {noise[15:0], noise[63:16]}, {noise[47:0], noise[63:48]}};
    irq = started[PORT] ? ev_irq : initial_irq[PORT];
    pins = started[PORT] ? ev_pins : initial_pins[PORT];
    pulse = start_request[PORT];
    start_request[PORT] = 0;
    if (plan_check[PORT] && plan_epoch[PORT] > 0 && plan_pulse_at[PORT].size() > 0 && !ev_start &&
        n + 1 >= plan_pulse_at[PORT][0]) begin
      pulse = 1;
      void'(plan_pulse_at[PORT].pop_front());
    end
    ev_start <= pulse;
    if (pulse && vector_traffic[PORT])
      load_plan();

    // no event at the edge that samples ev_start
    if (started[PORT] && !throttled && !pulse) begin
      while (vector_traffic[PORT] && plan.size() > 0 && plan[0].stamp + slip == n + 1) begin
        if (plan[0].channel < FIFO_CHANNELS) begin
          push[plan[0].channel] = 1;
          data[64*plan[0].channel +: 64] = plan[0].value;
        end else if (plan[0].channel == CH_IRQ) begin
          irq = plan[0].value[31:0];
        end else begin
          pins = plan[0].value[31:0];
        end
        void'(plan.pop_front());
      end
      if (random_traffic[PORT]) begin
        for (int c = 0; c < FIFO_CHANNELS; c++)
          if ($urandom_range(999) < push_permille[PORT]) begin
            push[c] = 1;
            data[64*c +: 64] = random64();
          end
        if ($urandom_range(999) < level_permille[PORT])
          irq = irq ^ (32'h1 << $urandom_range(31));
        if ($urandom_range(999) < level_permille[PORT])
          pins = pins ^ $urandom;
      end
      // Push FIFO 4 just before a sync stamp and at it, behind two other pushes
      if (sync_ties[PORT] && n % SYNC_PERIOD == SYNC_PERIOD - 2) begin
        push[0] = 1;
        push[1] = 1;
        push[4] = 1;
      end
      if (sync_ties[PORT] && n % SYNC_PERIOD == SYNC_PERIOD - 1)
        push[4] = 1;
      if (lone_cycle[PORT] == n + 1)
        push[PORT % FIFO_CHANNELS] = 1;
      // Alternate FIFO pushes and interrupt changes, so that the records differ in length
      if (steady_period[PORT] > 0 && (n + 1) % steady_period[PORT] == 0) begin
        if (((n + 1) / steady_period[PORT]) % 2 == 0)
          push[(PORT + 1) % FIFO_CHANNELS] = 1;
        else
          irq = irq ^ (32'h1 << (((n + 1) / steady_period[PORT]) % 32));
      end
      if (burst_left[PORT] > 0) begin
        if (burst_channel[PORT] == CH_IRQ)
          irq = irq ^ 32'h1;
        else if (burst_channel[PORT] == CH_PINS)
          pins = pins ^ 32'h1;
        else
          push[burst_channel[PORT]] = 1;
        burst_left[PORT]--;
      end
      // Change every channel in one cycle, then push FIFO 0 alone in the next
      if (group_period[PORT] > 0 && (n + 1) % group_period[PORT] == 0) begin
        push = '1;
        irq = irq ^ 32'h0001_0001;
        pins = pins ^ 32'h8000_0001;
      end
      if (group_period[PORT] > 0 && (n + 1) % group_period[PORT] == 1)
        push[0] = 1;
    end else if (started[PORT] && throttled && vector_traffic[PORT] && plan.size() > 0 &&
                 plan[0].stamp + slip == n + 1) begin
      slip++;
      if (!slip_reported)
        note($sformatf("port %0d: throttled at cycle %0d, its vector events slip", PORT, n));
      slip_reported = 1;
    end

    // Overrun the queues: change every channel in every cycle, throttle or not
    if (started[PORT] && !pulse && overrun_left[PORT] > 0) begin
      push = '1;
      irq = irq ^ (32'h1 << (n % 32));
      pins = pins + 32'h1;
      overrun_left[PORT]--;
    end
    ev_push <= push;
    ev_data <= data;
    ev_irq <= irq;
    ev_pins <= pins;
  end

endmodule
