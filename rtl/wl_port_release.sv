// Replay release on stamp match
module wl_port_release
  import wl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  scan_en,
  input  logic                                  ev_start,

  input  logic [CHANNELS-1:0][STAMP_BITS-1:0]   head_stamp,
  input  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] head_payload,
  input  logic [CHANNELS-1:0][AUX_BITS-1:0]     head_aux,
  input  logic [CHANNELS-1:0]                   next_successor,
  output logic [CHANNELS-1:0]                   pop,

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
  logic [2:0]                   head_bank;
  logic [2:0]                   write_bank;
  logic [REPLAY_COUNT_BITS-1:0] total;
  logic                         due;
  logic                         late_head;
  logic [STAMP_BITS-1:0]        next_target;

  // Rotate the queue heads into stream order

  logic [CHANNELS:0]     position_valid;
  logic [CHANNELS-1:0]   position_marker;
  logic [CHANNELS-1:0]   position_same;
  logic [CHANNELS-1:0]   position_successor;
  logic [STAMP_BITS-1:0] stamp;

  for (genvar k = 0; k <= CHANNELS; k++) begin : g_valid
    assign position_valid[k] = total > REPLAY_COUNT_BITS'(k);
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_position
    logic [AUX_BITS-1:0] aux;

    assign aux = head_aux[3'(head_bank + 3'(k))];
    assign position_marker[k] = aux[AUX_START];
    assign position_same[k] = aux[AUX_SAME];
    assign position_successor[k] = aux[AUX_SUCCESSOR];
  end

  assign stamp = head_stamp[head_bank];

  // Pop a base or start marker at the head
  logic marker_pop;
  logic head_base;
  logic head_no_origin;
  logic align;
  logic unalign;

  assign marker_pop = position_valid[0] & position_marker[0];
  assign head_base = head_aux[head_bank][2:0] == KIND_BASE[2:0];
  assign head_no_origin = head_payload[head_bank][PAYLOAD_BITS-1];

  // Align at a start record, or at a base record with an origin while free
  assign align = marker_pop & (!head_base | ((state == FREE) & !head_no_origin));
  assign unalign = marker_pop & head_base & head_no_origin;

  // Find the head group of equal stamps, which never crosses a marker
  logic                head_go;
  logic [CHANNELS-1:0] group;
  logic                release_enable;

  always_comb begin
    logic run;
    case (state)
      FREE: head_go = 1'b1;
      TIMED: head_go = due | late_head | start_early;
      WAIT: head_go = due;
      default: head_go = 1'b0;
    endcase
    run = position_valid[0] & !position_marker[0] & head_go;
    group[0] = run;
    for (int k = 1; k < CHANNELS; k++) begin
      run = run & position_valid[k] & position_same[k] & !position_marker[k];
      group[k] = run;
    end
  end

  // Let ev_start only enable the release that waits for it
  assign release_enable = (state != WAIT) | ev_start;

  // Map the group back to queues and each queue head to its channel
  logic [CHANNELS-1:0]                   bank_group;
  logic [CHANNELS-1:0]                   channel_release;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] channel_payload;

  logic [CHANNELS-1:0][2:0]              bank_channel;

  for (genvar b = 0; b < CHANNELS; b++) begin : g_bank
    assign bank_group[b] = group[3'(3'(b) - head_bank)];
    assign bank_channel[b] = head_aux[b][2:0];
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [CHANNELS-1:0]     select;
    logic [PAYLOAD_BITS-1:0] payload;

    always_comb begin
      payload = '0;
      for (int b = 0; b < CHANNELS; b++) begin
        select[b] = bank_group[b] & (bank_channel[b] == 3'(c));
        payload = payload | ({PAYLOAD_BITS{select[b]}} & head_payload[b]);
      end
    end

    assign channel_release[c] = |select;
    assign channel_payload[c] = payload;
  end

  logic       taken;
  logic [3:0] group_size;
  logic [3:0] step;

  always_comb begin
    group_size = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      group_size = group_size + 4'(group[k]);
    end
  end

  assign taken = release_enable & group[0];
  assign step = marker_pop ? 4'd1 : (taken ? group_size : 4'd0);

  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      pop[b] = (bank_group[b] & release_enable) | (marker_pop & (head_bank == 3'(b)));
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

  logic match_head;
  logic match_entry;
  logic on_time;
  logic next_successor_flag;
  logic next_valid;
  logic entry_next;
  logic due_next;
  logic late_next;

  always_comb begin
    if (ev_start) begin
      match_head = stamp == STAMP_BITS'(2);
      match_entry = entry_stamp == STAMP_BITS'(2);
    end else if (state == WAIT) begin
      match_head = stamp[STAMP_BITS-1:1] == '0;
      match_entry = entry_stamp[STAMP_BITS-1:1] == '0;
    end else begin
      match_head = stamp == next_target;
      match_entry = entry_stamp == next_target;
    end
  end

  // Use the successor flag after an on-time group
  // The next head is then due exactly when its stamp follows by one.
  assign on_time = ((state == TIMED) & due & !start_early & !ev_start) | ((state == WAIT) & ev_start & (stamp == STAMP_BITS'(1)));

  always_comb begin
    next_successor_flag = next_successor[head_bank];
    next_valid = position_valid[CHANNELS];
    for (int k = 1; k < CHANNELS; k++) begin
      if (group_size == 4'(k)) begin
        next_successor_flag = position_successor[k];
        next_valid = position_valid[k];
      end
    end
    entry_next = entry_write & (total == REPLAY_COUNT_BITS'(step));
    if (marker_pop) begin
      due_next = 1'b0;
    end else if (!taken) begin
      due_next = position_valid[0] ? match_head : (entry_next & match_entry);
    end else begin
      due_next = next_valid ? (next_successor_flag & on_time) : (entry_next & match_entry);
    end
  end

  // Release a head that the count has passed in the next cycle
  assign late_next = (state == TIMED) & !ev_start & !taken & !marker_pop & position_valid[0] &
                     passed(next_target, stamp);

  // Advance the release state

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= FREE;
      start_early <= 1'b0;
      head_bank <= '0;
      write_bank <= '0;
      total <= '0;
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

      // Keep an ev_start that no wait has taken for the next alignment
      if (align) begin
        start_early <= 1'b0;
      end else if (ev_start && state != WAIT) begin
        start_early <= 1'b1;
      end

      head_bank <= head_bank + step[2:0];
      write_bank <= write_bank + 3'(entry_write);
      total <= total - REPLAY_COUNT_BITS'(step) + REPLAY_COUNT_BITS'(entry_write);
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

  assign late = taken & (((state == TIMED) & (late_head | start_early)) |
                         ((state == WAIT) & (stamp == '0)));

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_irq <= '0;
      rp_pins <= '0;
    end else begin
      if (channel_release[CH_IRQ] && release_enable) begin
        rp_irq <= channel_payload[CH_IRQ][31:0];
      end
      if (channel_release[CH_PINS] && release_enable) begin
        rp_pins <= channel_payload[CH_PINS][31:0];
      end
    end
  end

endmodule
