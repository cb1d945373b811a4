// Replay release on stamp match
module wl_port_release
  import wl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  scan_en,
  input  logic                                  ev_start,

  input  logic [CHANNELS-1:0]                   head_valid,
  input  logic [CHANNELS-1:0][STAMP_BITS-1:0]   head_stamp,
  input  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] head_payload,
  input  logic [CHANNELS-1:0][AUX_BITS-1:0]     head_aux,
  input  logic [CHANNELS-1:0]                   next_successor,
  output logic [CHANNELS-1:0]                   pop,
  output logic [CHANNELS-1:0]                   pop_on_start,

  input  logic                                  entry_write,
  input  logic [STAMP_BITS-1:0]                 entry_stamp,
  output logic [CHANNELS-1:0]                   entry_bank,
  output logic [REPLAY_COUNT_BITS-1:0]          buffer_count,

  output logic [FIFO_CHANNELS-1:0]              rp_push,
  output logic [64*FIFO_CHANNELS-1:0]           rp_data,
  output logic [31:0]                           rp_irq,
  output logic [31:0]                           rp_pins,
  output logic                                  late
);

  typedef enum logic [1:0] {
    FREE  = 2'd0,
    WAIT  = 2'd1,
    TIMED = 2'd2
  } state_t;

  state_t                       state;
  logic                         start_early;
  logic [CHANNELS-1:0]          head_select;
  logic [2:0]                   write_bank;
  logic [REPLAY_COUNT_BITS-1:0] total;
  logic                         start_seen;
  logic                         start_waits;
  logic [CHANNELS-1:0]          head_held;
  logic [CHANNELS-1:0]          head_started;
  logic [REPLAY_COUNT_BITS-1:0] total_held;
  logic [REPLAY_COUNT_BITS-1:0] total_started;
  logic                         due;
  logic                         late_head;
  logic [STAMP_BITS-1:0]        next_target;

  // Read the head of the stream
  // The head bank is held one-hot, so every pick is an AND-OR select. The
  // queues hold the stream round-robin from the head bank, so the stream has
  // a head exactly when the head bank's queue is not empty.

  logic [STAMP_BITS-1:0] stamp;
  logic                  head_present;
  logic                  head_marker;
  logic                  head_base;
  logic                  head_no_origin;
  logic                  behind_successor;
  logic                  beyond_valid;

  always_comb begin
    stamp = '0;
    head_present = 1'b0;
    head_marker = 1'b0;
    head_base = 1'b0;
    head_no_origin = 1'b0;
    behind_successor = 1'b0;
    for (int h = 0; h < CHANNELS; h++) begin
      stamp = stamp | ({STAMP_BITS{head_select[h]}} & head_stamp[h]);
      head_present = head_present | (head_select[h] & head_valid[h]);
      head_marker = head_marker | (head_select[h] & head_aux[h][AUX_START]);
      head_base = head_base | (head_select[h] & (head_aux[h][2:0] == KIND_BASE[2:0]));
      head_no_origin = head_no_origin | (head_select[h] & head_payload[h][PAYLOAD_BITS-1]);
      behind_successor = behind_successor | (head_select[h] & next_successor[h]);
    end
  end

  assign beyond_valid = total > REPLAY_COUNT_BITS'(CHANNELS);

  // Compare every bank's head stamp with 0, 1 and 2
  // A head behind a marker, or behind a group that leaves at ev_start, has
  // no compare of its own in the cycle before it can leave, so its due flag
  // comes from these.
  logic [CHANNELS-1:0] bank_early;
  logic [CHANNELS-1:0] bank_at_two;
  logic                head_at_one;

  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      logic low_only;
      low_only = head_stamp[b][STAMP_BITS-1:2] == '0;
      bank_early[b] = head_valid[b] & low_only & !head_stamp[b][1];
      bank_at_two[b] = head_valid[b] & low_only & head_stamp[b][1] & !head_stamp[b][0];
    end
  end

  assign head_at_one = stamp == STAMP_BITS'(1);

  // Pop a base or start marker at the head
  // A start record that reaches the head while the port waits at an earlier
  // start stays there until that start's ev_start has been taken, so that it
  // waits for its own.
  logic marker_pop;
  logic head_aligns;
  logic align;
  logic unalign;

  assign marker_pop = head_present & head_marker & !(start_waits & !head_base);

  // Align at a start record, or at a base record with an origin while free
  assign head_aligns = !head_base | ((state == FREE) & !head_no_origin);
  assign align = marker_pop & head_aligns;
  assign unalign = marker_pop & head_base & head_no_origin;

  // Let the head group go in the free state, when due, or when late
  // Nothing goes outside replay or in reset, because the queues then hold
  // record entries, or replay entries for one cycle after replay ends. The
  // reset and replay term is kept as a net, which ABC treats as a boundary,
  // so that the wide fanout of the run flag behind it stays out of the
  // release cone.
  logic head_go;
  logic state_go;
  (* keep *)
  logic release_on;
  (* keep *)
  logic release_enable;

  always_comb begin
    case (state)
      FREE: state_go = 1'b1;
      TIMED: state_go = due | late_head | start_early;
      WAIT: state_go = due;
      default: state_go = 1'b0;
    endcase
  end

  assign release_on = rst_n & !clear;
  assign head_go = state_go & release_on;

  // Let ev_start only enable the release that waits for it
  // ev_start arrives late in the cycle, so below it only selects between
  // results prepared without it. The keep attribute holds this net, so that
  // synthesis cannot move ev_start deeper into the cones behind it.
  assign release_enable = (state != WAIT) | ev_start;

  // Find the head group of equal stamps, which never crosses a marker
  // The group is formed in bank order, as the run from every possible head
  // bank, so that each bank's flag is a flat AND-OR and no rotation lies on
  // the payload path.
  logic [CHANNELS-1:0]                   bank_starts;
  logic [CHANNELS-1:0]                   bank_continues;
  logic [CHANNELS-1:0]                   bank_group;
  logic [CHANNELS-1:0]                   channel_release;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] channel_payload;

  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      bank_starts[b] = head_valid[b] & !head_aux[b][AUX_START];
      bank_continues[b] = head_valid[b] & head_aux[b][AUX_SAME] & !head_aux[b][AUX_START];
    end
    for (int b = 0; b < CHANNELS; b++) begin
      bank_group[b] = 1'b0;
      for (int h = 0; h < CHANNELS; h++) begin
        logic run;
        run = head_select[h] & bank_starts[h];
        for (int k = 1; k < CHANNELS; k++) begin
          if (k <= ((b - h) & (CHANNELS - 1))) begin
            run = run & bank_continues[(h + k) % CHANNELS];
          end
        end
        bank_group[b] = bank_group[b] | run;
      end
      bank_group[b] = bank_group[b] & head_go;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [CHANNELS-1:0]     select;
    logic [PAYLOAD_BITS-1:0] payload;

    always_comb begin
      payload = '0;
      for (int b = 0; b < CHANNELS; b++) begin
        select[b] = bank_group[b] & (head_aux[b][2:0] == 3'(c));
        payload = payload | ({PAYLOAD_BITS{select[b]}} & head_payload[b]);
      end
    end

    assign channel_release[c] = |select;
    assign channel_payload[c] = payload;
  end

  // Size the group from its last bank, one-hot
  // The bank behind the last one then holds the next head.
  logic                group_first;
  logic [CHANNELS-1:0] bank_last;
  logic [CHANNELS-1:0] group_end;
  logic                next_successor_flag;
  logic                next_at_two;
  logic                next_valid;

  assign group_first = head_present & !head_marker & head_go;

  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      bank_last[b] = bank_group[b] & !bank_group[(b + 1) % CHANNELS];
    end
    for (int k = 0; k < CHANNELS - 1; k++) begin
      group_end[k] = 1'b0;
      for (int h = 0; h < CHANNELS; h++) begin
        group_end[k] = group_end[k] | (head_select[h] & bank_last[(h + k) % CHANNELS]);
      end
    end
    group_end[CHANNELS-1] = &bank_group;
    next_successor_flag = 1'b0;
    next_at_two = 1'b0;
    next_valid = 1'b0;
    for (int b = 0; b < CHANNELS; b++) begin
      next_successor_flag = next_successor_flag |
                            (bank_last[(b + CHANNELS - 1) % CHANNELS] & head_aux[b][AUX_SUCCESSOR]);
      next_at_two = next_at_two | (bank_last[(b + CHANNELS - 1) % CHANNELS] & bank_at_two[b]);
      next_valid = next_valid | (bank_last[(b + CHANNELS - 1) % CHANNELS] & head_valid[b]);
    end
    if (group_end[CHANNELS-1]) begin
      next_successor_flag = behind_successor;
      next_at_two = behind_successor & head_at_one;
      next_valid = beyond_valid;
    end
  end

  // Find the entry behind a marker
  logic marker_next_valid;
  logic marker_next_early;
  logic marker_next_at_two;

  always_comb begin
    marker_next_valid = 1'b0;
    marker_next_early = 1'b0;
    marker_next_at_two = 1'b0;
    for (int h = 0; h < CHANNELS; h++) begin
      marker_next_valid = marker_next_valid | (head_select[h] & head_valid[(h + 1) % CHANNELS]);
      marker_next_early = marker_next_early | (head_select[h] & bank_early[(h + 1) % CHANNELS]);
      marker_next_at_two = marker_next_at_two | (head_select[h] & bank_at_two[(h + 1) % CHANNELS]);
    end
  end


  // Pop markers and released groups, those that wait for ev_start apart
  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      pop[b] = (bank_group[b] & (state != WAIT)) | (marker_pop & head_select[b]);
      pop_on_start[b] = bank_group[b] & (state == WAIT);
    end
  end

  assign entry_bank = CHANNELS'(entry_write) << write_bank;
  assign buffer_count = total;

  // Prepare the head's due flag for the next cycle

  function automatic logic passed(input logic [STAMP_BITS-1:0] target, input logic [STAMP_BITS-1:0] value);
    logic [STAMP_BITS-1:0] difference;
    difference = target - value;
    return !difference[STAMP_BITS-1] & (difference != '0);
  endfunction

  logic       head_at_target;
  logic       entry_at_target;
  logic       head_early;
  logic       entry_early;
  logic       head_at_two;
  logic       entry_at_two;
  logic       head_at_zero;
  logic       marker_waits;
  logic [1:0] due_choice;
  logic       due_next;
  logic       late_next;

  assign head_at_target = stamp == next_target;
  assign entry_at_target = entry_stamp == next_target;
  assign head_early = stamp[STAMP_BITS-1:1] == '0;
  assign entry_early = entry_stamp[STAMP_BITS-1:1] == '0;
  assign head_at_two = stamp == STAMP_BITS'(2);
  assign entry_at_two = entry_stamp == STAMP_BITS'(2);
  assign head_at_zero = stamp == '0;

  // Note whether a marker leaves the port waiting for ev_start
  assign marker_waits = (state == WAIT) | (head_aligns & !start_early);

  // Work the due flag out for either value of ev_start
  // The head is then due exactly when its stamp follows by one after an
  // on-time group, when it is 2 behind a group or a marker that leaves at
  // ev_start, when it is 0 or 1 behind a marker that leaves the port waiting,
  // and when its stamp or the written one matches otherwise. Behind a marker
  // that leaves the port timed, only a written head is compared.
  always_comb begin
    for (int started = 0; started < 2; started++) begin
      logic                         match_head;
      logic                         match_entry;
      logic                         on_time;
      logic                         taken_here;
      logic [REPLAY_COUNT_BITS-1:0] step_here;
      logic                         entry_next;
      if (started == 1) begin
        match_head = head_at_two;
        match_entry = entry_at_two;
      end else if (state == WAIT) begin
        match_head = head_early;
        match_entry = entry_early;
      end else begin
        match_head = head_at_target;
        match_entry = entry_at_target;
      end
      on_time = (state == TIMED) & due & !start_early;
      taken_here = ((state != WAIT) | (started == 1)) & group_first;
      step_here = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        step_here = step_here | ({REPLAY_COUNT_BITS{group_end[k]}} & REPLAY_COUNT_BITS'(k + 1));
      end
      if (marker_pop) begin
        step_here = REPLAY_COUNT_BITS'(1);
      end else if (!taken_here) begin
        step_here = '0;
      end
      entry_next = entry_write & (total == step_here);
      if (marker_pop) begin
        if (started == 1) begin
          due_choice[started] = marker_next_valid ? marker_next_at_two : (entry_next & entry_at_two);
        end else if (marker_waits) begin
          due_choice[started] = marker_next_valid ? marker_next_early : (entry_next & entry_early);
        end else begin
          due_choice[started] = !marker_next_valid & entry_next & entry_at_target;
        end
      end else if (!taken_here) begin
        due_choice[started] = head_present ? match_head : (entry_next & match_entry);
      end else if (started == 1) begin
        due_choice[started] = next_valid ? next_at_two : (entry_next & match_entry);
      end else begin
        due_choice[started] = next_valid ? (next_successor_flag & on_time) : (entry_next & match_entry);
      end
    end
  end

  assign due_next = (ev_start & due_choice[1]) | (!ev_start & due_choice[0]);

  // Release a head that the count has passed in the next cycle
  // The successor of a late group is late as well, so it follows at once.
  assign late_next = !ev_start & (state == TIMED) &
                     ((!group_first & !marker_pop & head_present & passed(next_target, stamp)) |
                      (group_first & late_head & next_valid & next_successor_flag));

  // Advance the head bank and the count
  // Both are worked out with and without a release at ev_start and registered
  // side by side, and the registered ev_start picks one in the next cycle. In
  // every state but the wait both results are equal, so it is only registered
  // there. The step is one-hot, a
  // marker or the group, and picks the new values from a table.

  logic [1:0][CHANNELS-1:0]          head_select_next;
  logic [1:0][REPLAY_COUNT_BITS-1:0] total_next;

  always_comb begin
    for (int started = 0; started < 2; started++) begin
      logic [CHANNELS:0] step;
      logic              enable_here;
      enable_here = (state != WAIT) | (started == 1);
      step[0] = !marker_pop & !(enable_here & group_first);
      step[1] = marker_pop | (enable_here & group_end[0]);
      for (int k = 2; k <= CHANNELS; k++) begin
        step[k] = enable_here & group_end[k - 1];
      end
      head_select_next[started] = '0;
      total_next[started] = '0;
      for (int k = 0; k <= CHANNELS; k++) begin
        head_select_next[started] = head_select_next[started] |
            ({CHANNELS{step[k]}} & CHANNELS'({head_select, head_select} >> (CHANNELS - (k % CHANNELS))));
        total_next[started] = total_next[started] |
            ({REPLAY_COUNT_BITS{step[k]}} &
             (total + REPLAY_COUNT_BITS'(entry_write) - REPLAY_COUNT_BITS'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    start_seen <= ev_start & (state == WAIT);
  end

  assign head_select = ({CHANNELS{start_seen}} & head_started) | ({CHANNELS{!start_seen}} & head_held);
  assign total = ({REPLAY_COUNT_BITS{start_seen}} & total_started) |
                 ({REPLAY_COUNT_BITS{!start_seen}} & total_held);

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= FREE;
      start_early <= 1'b0;
      start_waits <= 1'b0;
      head_held <= CHANNELS'(1);
      head_started <= CHANNELS'(1);
      write_bank <= '0;
      total_held <= '0;
      total_started <= '0;
      due <= 1'b0;
      late_head <= 1'b0;
    end else begin
      if (align) begin
        state <= state_t'((start_early | ev_start) ? TIMED : WAIT);
      end else if (unalign) begin
        state <= FREE;
      end else if (state == WAIT && ev_start) begin
        state <= TIMED;
      end

      // Note a wait entered at a start record
      if (align) begin
        start_waits <= !head_base & !start_early & !ev_start;
      end else if (unalign || ev_start) begin
        start_waits <= 1'b0;
      end

      // Keep an ev_start that no wait has taken for the next alignment
      if (align) begin
        start_early <= 1'b0;
      end else if (ev_start && state != WAIT) begin
        start_early <= 1'b1;
      end

      head_held <= head_select_next[0];
      head_started <= head_select_next[1];
      write_bank <= write_bank + 3'(entry_write);
      total_held <= total_next[0];
      total_started <= total_next[1];
      due <= due_next;
      late_head <= late_next;
    end
  end

  // Track the count plus three, at which a group chosen in the next cycle is sampled
  always_ff @(posedge clk) begin
    if (!rst_n || ev_start) begin
      next_target <= STAMP_BITS'(3);
    end else begin
      next_target <= next_target + STAMP_BITS'(1);
    end
  end

  assign late = group_first & ((state == TIMED) & (late_head | start_early) |
                            (state == WAIT) & ev_start & head_at_zero);

  // Drive the replay outputs

  always_ff @(posedge clk) begin
    if (clear) begin
      rp_push <= '0;
    end else begin
      rp_push <= channel_release[FIFO_CHANNELS-1:0] & {FIFO_CHANNELS{release_enable}};
    end
  end

  for (genvar c = 0; c < FIFO_CHANNELS; c++) begin : g_lane
    logic                    lane_clk;
    logic [PAYLOAD_BITS-1:0] data;

    wl_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_release[c] & release_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= channel_payload[c];
    end

    assign rp_data[64*c +: 64] = data;
  end

  // Load the levels on gated clocks, which also run in reset to clear them
  // ev_start then reaches only the clock enables.
  logic irq_clk;
  logic pins_clk;

  wl_clock_gate u_irq_gate (
    .clk         (clk),
    .enable      ((channel_release[CH_IRQ] & release_enable) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_clk)
  );

  wl_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      ((channel_release[CH_PINS] & release_enable) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  always_ff @(posedge irq_clk) begin
    rp_irq <= rst_n ? channel_payload[CH_IRQ][31:0] : '0;
  end

  always_ff @(posedge pins_clk) begin
    rp_pins <= rst_n ? channel_payload[CH_PINS][31:0] : '0;
  end

endmodule
