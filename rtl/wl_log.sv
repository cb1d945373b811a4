// Log banks and replay queues
module wl_log (
  input  logic              clk_log,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              replay_active,

  // Merge writes
  input  logic [127:0]      word_a,
  input  logic [127:0]      word_b,
  input  logic              write_a,
  input  logic              write_b,
  input  logic [10:0]       commit_index,

  // Drain reads
  input  logic              read_request,
  input  logic [9:0]        read_pair,
  output logic              read_ack,
  output logic              read_valid,
  output logic [255:0]      read_data,

  // Distributor writes
  input  logic [127:0]      dist_word0,
  input  logic [127:0]      dist_word1,
  input  logic              dist_valid0,
  input  logic              dist_valid1,
  input  logic [7:0]        dist_bank0,
  input  logic [7:0]        dist_bank1,
  input  logic              dist_same_bank,
  output logic              dist_ack0,
  output logic              dist_ack1,

  // Link reads
  input  logic [7:0]        queue_read,
  output logic [7:0]        queue_ack,
  output logic [7:0][127:0] queue_data
);

  logic             rst_q;

  logic [2:0]       bank_a;
  logic [7:0]       row_a;
  logic [10:0]      index_b;
  logic [2:0]       bank_b;
  logic [7:0]       row_b;
  logic [7:0]       record_write;
  logic [7:0]       record_select_b;
  logic [7:0]       pair_banks;
  logic             pair_conflict;

  logic [7:0][8:0]  queue_head;
  logic [7:0][8:0]  queue_tail;
  logic [7:0]       queue_space;
  logic [7:0]       queue_room_two;
  logic [7:0]       queue_empty;
  logic [7:0][7:0]  tail_bank;
  logic [7:0][7:0]  tail_bank_after;
  logic [7:0][7:0]  head_bank;
  logic [7:0][4:0]  tail_row_after;
  logic [7:0][1:0]  tail_add;
  logic [7:0][8:0]  tail_next;
  logic [7:0][8:0]  head_next;
  logic [7:0][8:0]  used_next;

  logic [2:0]       dist_port0;
  logic [2:0]       dist_port1;
  logic [7:0]       word0_bank;
  logic [7:0]       word1_bank_alone;
  logic [7:0]       word1_bank_after;
  logic [7:0]       word1_bank;
  logic [4:0]       word0_row;
  logic [4:0]       word1_row;
  logic             dist_pair;
  logic             dist_clash;
  logic             dist_take0;
  logic             dist_take1;
  logic             dist_pass0;
  logic             dist_pass1;
  logic             dist_bypass1;
  logic             dist_write0;
  logic             dist_write1;
  logic             defer0;
  logic             defer1;
  logic [7:0]       write_a_bank;
  logic [7:0]       write_b_bank;
  logic [7:0]       write_c_bank;
  logic             defer_valid;
  logic             defer_from_b;
  logic [7:0]       defer_bank;
  logic [7:0]       defer_addr;

  logic [7:0]       link_want;
  logic [7:0][7:0]  link_request;
  logic [7:0][7:0]  link_upper;
  logic [7:0][7:0]  link_pick;
  logic [7:0][7:0]  link_grant;
  logic [7:0][2:0]  link_granted;
  logic [7:0][2:0]  link_priority;
  logic [7:0]       bank_free;
  logic [7:0]       bank_read;
  logic [7:0][7:0]  read_addr;
  logic [7:0]       link_read;

  logic [7:0]       next_ce;
  logic [7:0]       next_we;
  logic [7:0]       next_select_b;
  logic [7:0]       next_select_c;
  logic [7:0][7:0]  next_addr;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0]       bank_select_b;
  logic [7:0]       bank_select_c;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][127:0] bank_rdata;

  logic             load_a;
  logic             load_b;
  logic             slot_a_clk;
  logic             slot_b_clk;
  logic [127:0]     slot_a;
  logic [127:0]     slot_b;
  logic             slot_c_clk;
  logic [127:0]     slot_c;

  logic [7:0]       read_first;
  logic [7:0][2:0]  read_first_bank;
  logic [7:0]       pass_first_a;
  logic [7:0]       pass_first_b;
  logic [7:0][7:0]  read_second_bank;
  logic [7:0]       pass_second_a;
  logic [7:0]       pass_second_b;
  logic             pass_load_a;
  logic             pass_load_b;
  logic             pass_a_clk;
  logic             pass_b_clk;
  logic [127:0]     pass_a;
  logic [127:0]     pass_b;
  logic [7:0]       return_load;
  logic [7:0]       return_clk;
  logic [7:0][127:0] return_word;

  logic             read_issued;
  logic [1:0]       read_issued_pair;
  logic [1:0]       read_data_pair;

  always_ff @(posedge clk_log) begin
    rst_q <= rst_n;
  end

  // Place the two merged words: word w in bank w mod 8, row w / 8
  assign bank_a = commit_index[2:0];
  assign row_a = commit_index[10:3];
  assign index_b = commit_index + 11'd1;
  assign bank_b = index_b[2:0];
  assign row_b = index_b[10:3];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      record_select_b[bank] = write_b && (bank_b == 3'(bank));
      record_write[bank] = (write_a && (bank_a == 3'(bank))) || record_select_b[bank];
      pair_banks[bank] = read_pair[1:0] == 2'(bank / 2);
    end
  end

  // Delay the drain's read while a write holds either bank of its pair
  assign pair_conflict = |(record_write & pair_banks);
  assign read_ack = read_request && !replay_active && !pair_conflict;

  // Place the queue slots: slot s of port p in bank (order[s mod 8] + p) mod 8, row 32p + s / 8
  // The order 0, 1, 7, 2, 6, 3, 5, 4 steps by a different distance after
  // every slot but one pair, so two links whose heads share a bank move on
  // to different banks and do not stay in step. The port offset puts heads
  // and tails that stand at the same slot, as they do at the start of a
  // replay and for evenly loaded ports, in different banks.
  function automatic logic [2:0] slot_bank(input logic [2:0] slot, input int port);
    logic [2:0] order;
    case (slot)
      3'd0: order = 3'd0;
      3'd1: order = 3'd1;
      3'd2: order = 3'd7;
      3'd3: order = 3'd2;
      3'd4: order = 3'd6;
      3'd5: order = 3'd3;
      3'd6: order = 3'd5;
      default: order = 3'd4;
    endcase
    return order + 3'(port);
  endfunction

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      tail_bank[port] = 8'd1 << slot_bank(queue_tail[port][2:0], port);
      tail_bank_after[port] = 8'd1 << slot_bank(queue_tail[port][2:0] + 3'd1, port);
      head_bank[port] = 8'd1 << slot_bank(queue_head[port][2:0], port);
      tail_row_after[port] = queue_tail[port][7:3] + 5'(queue_tail[port][2:0] == 3'd7);
    end
  end

  // Find the ports and slots of the distributor's words
  always_comb begin
    dist_port0 = '0;
    dist_port1 = '0;
    word0_bank = '0;
    word1_bank_alone = '0;
    word1_bank_after = '0;
    word0_row = '0;
    word1_row = '0;
    for (int port = 0; port < 8; port++) begin
      if (dist_bank0[port]) begin
        dist_port0 = dist_port0 | 3'(port);
        word0_bank = word0_bank | tail_bank[port];
        word0_row = word0_row | queue_tail[port][7:3];
      end
      if (dist_bank1[port]) begin
        dist_port1 = dist_port1 | 3'(port);
        word1_bank_alone = word1_bank_alone | tail_bank[port];
        word1_bank_after = word1_bank_after | tail_bank_after[port];
        word1_row = word1_row | (dist_pair && !dist_pass0 ? tail_row_after[port] : queue_tail[port][7:3]);
      end
    end
  end

  // Take the distributor's words, from flops only
  // The acks reach RREADY in this cycle, so they depend on queue room, the
  // slots' banks and the deferred write, never on the links' grants. A word
  // whose bank is taken by the other word or by the deferred write is
  // written one cycle later from the deferred slot, which that cycle's
  // deferred write frees. Only a second word of another port whose bank
  // equals both the first word's and the deferred write's waits, so a full
  // queue never holds back a word for another port.
  assign dist_pair = dist_valid0 && dist_same_bank;
  assign dist_take0 = replay_active && dist_valid0 && (|(dist_bank0 & queue_space));
  assign dist_clash = dist_write0 && !dist_same_bank && !dist_bypass1
                   && (|(word0_bank & word1_bank_alone & write_c_bank));
  assign dist_take1 = replay_active && dist_valid1
                   && (dist_pair ? (|(dist_bank1 & queue_room_two))
                                 : ((|(dist_bank1 & queue_space)) && !dist_clash));
  assign dist_ack0 = dist_take0;
  assign dist_ack1 = dist_take1;

  // Pass a word straight to a link that asks while its queue is empty
  // A link takes one word a cycle, so the second word of a pair is written.
  assign dist_pass0 = dist_take0 && (|(dist_bank0 & queue_read & queue_empty));
  assign dist_bypass1 = |(dist_bank1 & queue_read & queue_empty);
  assign dist_pass1 = dist_take1 && !dist_pair && dist_bypass1;
  assign dist_write0 = dist_take0 && !dist_pass0;
  assign dist_write1 = dist_take1 && !dist_pass1;
  assign word1_bank = dist_pair && !dist_pass0 ? word1_bank_after : word1_bank_alone;

  // Defer a word whose bank is written by another word in this cycle
  assign write_c_bank = defer_bank & {8{defer_valid}};
  assign defer0 = dist_write0 && (|(word0_bank & write_c_bank));
  assign defer1 = dist_write1 && ((|(word1_bank & write_c_bank))
                               || (dist_write0 && (|(word1_bank & word0_bank))));
  assign write_a_bank = word0_bank & {8{dist_write0 && !defer0}};
  assign write_b_bank = word1_bank & {8{dist_write1 && !defer1}};

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      defer_valid <= 1'b0;
    end else begin
      defer_valid <= defer0 || defer1;
    end
  end

  always_ff @(posedge clk_log) begin
    if (defer0 || defer1) begin
      defer_from_b <= defer1;
      defer_bank <= defer1 ? word1_bank : word0_bank;
      defer_addr <= defer1 ? {dist_port1, word1_row} : {dist_port0, word0_row};
    end
  end

  // Give the banks the distributor leaves free to the links, rotating per bank
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      link_want[port] = replay_active && queue_read[port] && !queue_empty[port];
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 8; port++) begin
        link_request[bank][port] = link_want[port] && head_bank[port][bank];
      end
      link_upper[bank] = link_request[bank] & ~((8'd1 << link_priority[bank]) - 8'd1);
      link_pick[bank] = (|link_upper[bank]) ? link_upper[bank] : link_request[bank];
      bank_free[bank] = !(write_a_bank[bank] || write_b_bank[bank] || write_c_bank[bank]);
      link_grant[bank] = link_pick[bank] & (~link_pick[bank] + 8'd1) & {8{bank_free[bank]}};
      bank_read[bank] = |link_grant[bank];
    end
  end

  always_comb begin
    link_read = '0;
    for (int bank = 0; bank < 8; bank++) begin
      link_granted[bank] = '0;
      read_addr[bank] = '0;
      for (int port = 0; port < 8; port++) begin
        if (link_grant[bank][port]) begin
          link_granted[bank] = link_granted[bank] | 3'(port);
          read_addr[bank] = read_addr[bank] | {3'(port), queue_head[port][7:3]};
        end
      end
      link_read = link_read | link_grant[bank];
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      link_priority <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_read[bank]) begin
          link_priority[bank] <= link_granted[bank] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      queue_ack[port] = link_read[port]
                     || (dist_pass0 && dist_bank0[port])
                     || (dist_pass1 && dist_bank1[port]);
    end
  end

  // Queue state, cleared outside replay
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      tail_add[port] = 2'(dist_write0 && dist_bank0[port]) + 2'(dist_write1 && dist_bank1[port]);
      tail_next[port] = queue_tail[port] + 9'(tail_add[port]);
      head_next[port] = queue_head[port] + 9'(link_read[port]);
      used_next[port] = tail_next[port] - head_next[port];
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_space <= '0;
      queue_room_two <= '0;
      queue_empty <= '1;
    end else begin
      for (int port = 0; port < 8; port++) begin
        queue_tail[port] <= tail_next[port];
        queue_head[port] <= head_next[port];
        queue_space[port] <= used_next[port] < 9'd256;
        queue_room_two[port] <= used_next[port] < 9'd255;
        queue_empty[port] <= used_next[port] == 9'd0;
      end
    end
  end

  // Check the queues and the bank choices
  // The check starts one cycle after the first edge inside a reset, because
  // in simulation the flags and rst_q itself hold random values until then.
  // A link that asks without a break waits at most 18 cycles: 7 grants to
  // other links and at most (2n + 57) / 8 distributor writes in n cycles.
  logic            reset_seen = 1'b0;
  logic [7:0][4:0] link_wait;

  always_ff @(posedge clk_log) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_q || !link_want[port] || link_read[port]) begin
        link_wait[port] <= '0;
      end else if (link_wait[port] != 5'd31) begin
        link_wait[port] <= link_wait[port] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_q && replay_active) begin
      assert ((write_a_bank & write_b_bank) == 8'd0);
      assert ((write_a_bank & write_c_bank) == 8'd0);
      assert ((write_b_bank & write_c_bank) == 8'd0);
      assert (!(defer0 && defer1));
      assert ((link_read & queue_empty) == 8'd0);
      for (int port = 0; port < 8; port++) begin
        assert (queue_empty[port] == (queue_tail[port] == queue_head[port]));
        assert ((queue_tail[port] - queue_head[port]) <= 9'd256);
        assert (link_wait[port] <= 5'd18);
      end
    end
  end

  // Bank controls for the next cycle
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_select_c[bank] = 1'b0;
      if (replay_active) begin
        next_ce[bank] = write_a_bank[bank] || write_b_bank[bank] || write_c_bank[bank] || bank_read[bank];
        next_we[bank] = write_a_bank[bank] || write_b_bank[bank] || write_c_bank[bank];
        next_select_b[bank] = write_b_bank[bank];
        next_select_c[bank] = write_c_bank[bank];
        if (write_a_bank[bank]) begin
          next_addr[bank] = {dist_port0, word0_row};
        end else if (write_b_bank[bank]) begin
          next_addr[bank] = {dist_port1, word1_row};
        end else if (write_c_bank[bank]) begin
          next_addr[bank] = defer_addr;
        end else begin
          next_addr[bank] = read_addr[bank];
        end
      end else begin
        next_ce[bank] = record_write[bank] || (read_ack && pair_banks[bank]);
        next_we[bank] = record_write[bank];
        next_select_b[bank] = record_select_b[bank];
        if (record_write[bank]) begin
          next_addr[bank] = record_select_b[bank] ? row_b : row_a;
        end else begin
          next_addr[bank] = read_pair[9:2];
        end
      end
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= next_ce;
      bank_we <= next_we;
    end
  end

  always_ff @(posedge clk_log) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (next_ce[bank]) begin
        bank_addr[bank] <= next_addr[bank];
        bank_select_b[bank] <= next_select_b[bank];
        bank_select_c[bank] <= next_select_c[bank];
      end
    end
  end

  // Load the bank write registers only when a word is written
  assign load_a = replay_active ? dist_take0 : write_a;
  assign load_b = replay_active ? dist_take1 : write_b;

  wl_clock_gate u_slot_a_gate (
    .clk         (clk_log),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (slot_a_clk)
  );

  wl_clock_gate u_slot_b_gate (
    .clk         (clk_log),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (slot_b_clk)
  );

  always_ff @(posedge slot_a_clk) begin
    slot_a <= replay_active ? dist_word0 : word_a;
  end

  always_ff @(posedge slot_b_clk) begin
    slot_b <= replay_active ? dist_word1 : word_b;
  end

  // Hold a deferred word for its write in the next cycle
  wl_clock_gate u_slot_c_gate (
    .clk         (clk_log),
    .enable      (defer_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_c_clk)
  );

  always_ff @(posedge slot_c_clk) begin
    slot_c <= defer_from_b ? slot_b : slot_a;
  end

  // Banks
  wl_log_bank u_bank0 (
    .clk   (clk_log),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_select_c[0] ? slot_c : (bank_select_b[0] ? slot_b : slot_a)),
    .rdata (bank_rdata[0])
  );

  wl_log_bank u_bank1 (
    .clk   (clk_log),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_select_c[1] ? slot_c : (bank_select_b[1] ? slot_b : slot_a)),
    .rdata (bank_rdata[1])
  );

  wl_log_bank u_bank2 (
    .clk   (clk_log),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_select_c[2] ? slot_c : (bank_select_b[2] ? slot_b : slot_a)),
    .rdata (bank_rdata[2])
  );

  wl_log_bank u_bank3 (
    .clk   (clk_log),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_select_c[3] ? slot_c : (bank_select_b[3] ? slot_b : slot_a)),
    .rdata (bank_rdata[3])
  );

  wl_log_bank u_bank4 (
    .clk   (clk_log),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_select_c[4] ? slot_c : (bank_select_b[4] ? slot_b : slot_a)),
    .rdata (bank_rdata[4])
  );

  wl_log_bank u_bank5 (
    .clk   (clk_log),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_select_c[5] ? slot_c : (bank_select_b[5] ? slot_b : slot_a)),
    .rdata (bank_rdata[5])
  );

  wl_log_bank u_bank6 (
    .clk   (clk_log),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_select_c[6] ? slot_c : (bank_select_b[6] ? slot_b : slot_a)),
    .rdata (bank_rdata[6])
  );

  wl_log_bank u_bank7 (
    .clk   (clk_log),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_select_c[7] ? slot_c : (bank_select_b[7] ? slot_b : slot_a)),
    .rdata (bank_rdata[7])
  );

  // Return the drain's pair the cycle after the bank access
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_ack;
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge clk_log) begin
    read_issued_pair <= read_pair[1:0];
    read_data_pair <= read_issued_pair;
  end

  always_comb begin
    case (read_data_pair)
      2'd0: read_data = {bank_rdata[1], bank_rdata[0]};
      2'd1: read_data = {bank_rdata[3], bank_rdata[2]};
      2'd2: read_data = {bank_rdata[5], bank_rdata[4]};
      default: read_data = {bank_rdata[7], bank_rdata[6]};
    endcase
  end

  // Follow each link's word from its bank or pass register
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      read_first <= '0;
      pass_first_a <= '0;
      pass_first_b <= '0;
      read_second_bank <= '0;
      pass_second_a <= '0;
      pass_second_b <= '0;
    end else begin
      read_first <= link_read;
      pass_first_a <= dist_bank0 & {8{dist_pass0}};
      pass_first_b <= dist_bank1 & {8{dist_pass1}};
      for (int port = 0; port < 8; port++) begin
        read_second_bank[port] <= (8'd1 << read_first_bank[port]) & {8{read_first[port]}};
      end
      pass_second_a <= pass_first_a;
      pass_second_b <= pass_first_b;
    end
  end

  always_ff @(posedge clk_log) begin
    for (int port = 0; port < 8; port++) begin
      if (link_read[port]) begin
        read_first_bank[port] <= slot_bank(queue_head[port][2:0], port);
      end
    end
  end

  // Delay a passed word to the cycle in which bank read data arrives
  assign pass_load_a = |pass_first_a;
  assign pass_load_b = |pass_first_b;

  wl_clock_gate u_pass_a_gate (
    .clk         (clk_log),
    .enable      (pass_load_a),
    .test_enable (scan_en),
    .gated_clk   (pass_a_clk)
  );

  wl_clock_gate u_pass_b_gate (
    .clk         (clk_log),
    .enable      (pass_load_b),
    .test_enable (scan_en),
    .gated_clk   (pass_b_clk)
  );

  always_ff @(posedge pass_a_clk) begin
    pass_a <= slot_a;
  end

  always_ff @(posedge pass_b_clk) begin
    pass_b <= slot_b;
  end

  // Register each link's word from any bank or pass register
  // The register sits at the link, so the partition pin lg_ib_wdata sees a
  // flop and a short route however far the bank is.
  for (genvar port = 0; port < 8; port++) begin : g_return
    logic [127:0] return_next;

    assign return_load[port] = (|read_second_bank[port]) || pass_second_a[port] || pass_second_b[port];

    always_comb begin
      return_next = (pass_a & {128{pass_second_a[port]}}) | (pass_b & {128{pass_second_b[port]}});
      for (int bank = 0; bank < 8; bank++) begin
        return_next = return_next | (bank_rdata[bank] & {128{read_second_bank[port][bank]}});
      end
    end

    wl_clock_gate u_return_gate (
      .clk         (clk_log),
      .enable      (return_load[port]),
      .test_enable (scan_en),
      .gated_clk   (return_clk[port])
    );

    always_ff @(posedge return_clk[port]) begin
      return_word[port] <= return_next;
    end

    assign queue_data[port] = return_word[port];
  end

endmodule
