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
  logic [7:0]       queue_empty;
  logic [7:0]       queue_single;
  logic [7:0]       dist_open;
  logic             dist_take0;
  logic             dist_take1;
  logic [7:0]       dist_place;
  logic [7:0]       dist_pass;
  logic [7:0]       dist_write;
  logic [7:0]       link_read;

  logic [7:0]       next_ce;
  logic [7:0]       next_we;
  logic [7:0]       next_select_b;
  logic [7:0][7:0]  next_addr;
  logic [7:0]       tail_row;
  logic [7:0]       head_row;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0]       bank_select_b;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][127:0] bank_rdata;

  logic             load_a;
  logic             load_b;
  logic             slot_a_clk;
  logic             slot_b_clk;
  logic [127:0]     slot_a;
  logic [127:0]     slot_b;

  logic [7:0]       pass_first_a;
  logic [7:0]       pass_first_b;
  logic [7:0]       pass_second_a;
  logic [7:0]       pass_second_b;
  logic [7:0]       pass_second_bank;
  logic             pass_load_a;
  logic             pass_load_b;
  logic             pass_a_clk;
  logic             pass_b_clk;
  logic [127:0]     pass_a;
  logic [127:0]     pass_b;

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

  // Find the queues that hold one word
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      queue_single[bank] = (queue_tail[bank] - queue_head[bank]) == 9'd1;
    end
  end

  // Give a link that asks for a word its bank ahead of the distributor
  // A link asks only while its inbound buffer has room, so the distributor
  // gets the bank whenever the port has enough words. The decision uses
  // flops only, because the distributor's acks reach RREADY in this cycle.
  assign link_read = queue_read & ~queue_empty & {8{replay_active}};
  assign dist_open = queue_space & (~queue_read | queue_empty);
  assign dist_take0 = replay_active && dist_valid0 && (|(dist_bank0 & dist_open));
  assign dist_take1 = replay_active && dist_valid1 && (|(dist_bank1 & dist_open))
                   && !(dist_valid0 && dist_same_bank);
  assign dist_place = (dist_bank0 & {8{dist_take0}}) | (dist_bank1 & {8{dist_take1}});

  // Pass a word straight to a link that asks while its queue is empty
  // The word skips the bank, so a drained queue still moves one word a cycle
  // instead of a write and a read per word.
  assign dist_pass = dist_place & queue_read & queue_empty;
  assign dist_write = dist_place & ~dist_pass;
  assign dist_ack0 = dist_take0;
  assign dist_ack1 = dist_take1;
  assign queue_ack = link_read | dist_pass;

  // Queue state, cleared outside replay
  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_space <= '0;
      queue_empty <= '1;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (dist_write[bank]) begin
          queue_tail[bank] <= queue_tail[bank] + 9'd1;
        end
        if (link_read[bank]) begin
          queue_head[bank] <= queue_head[bank] + 9'd1;
        end
        queue_space[bank] <= (queue_tail[bank] - queue_head[bank]) < 9'd255;
        queue_empty[bank] <= !dist_write[bank]
                          && (queue_empty[bank] || (queue_single[bank] && link_read[bank]));
      end
    end
  end

  // Check the empty flags against the pointers
  // The check starts one cycle after the first edge inside a reset, because
  // in simulation the flags and rst_q itself hold random values until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (reset_seen && rst_q && replay_active) begin
        assert (queue_empty[bank] == (queue_tail[bank] == queue_head[bank]));
      end
    end
  end

  // Bank controls for the next cycle
  always_comb begin
    tail_row = '0;
    head_row = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (replay_active) begin
        next_ce[bank] = dist_write[bank] || link_read[bank];
        next_we[bank] = dist_write[bank];
        next_select_b[bank] = dist_bank1[bank] && dist_take1;
        tail_row = 8'(queue_tail[bank]);
        head_row = 8'(queue_head[bank]);
        next_addr[bank] = dist_write[bank] ? tail_row : head_row;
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

  // Banks
  wl_log_bank u_bank0 (
    .clk   (clk_log),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_select_b[0] ? slot_b : slot_a),
    .rdata (bank_rdata[0])
  );

  wl_log_bank u_bank1 (
    .clk   (clk_log),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_select_b[1] ? slot_b : slot_a),
    .rdata (bank_rdata[1])
  );

  wl_log_bank u_bank2 (
    .clk   (clk_log),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_select_b[2] ? slot_b : slot_a),
    .rdata (bank_rdata[2])
  );

  wl_log_bank u_bank3 (
    .clk   (clk_log),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_select_b[3] ? slot_b : slot_a),
    .rdata (bank_rdata[3])
  );

  wl_log_bank u_bank4 (
    .clk   (clk_log),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_select_b[4] ? slot_b : slot_a),
    .rdata (bank_rdata[4])
  );

  wl_log_bank u_bank5 (
    .clk   (clk_log),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_select_b[5] ? slot_b : slot_a),
    .rdata (bank_rdata[5])
  );

  wl_log_bank u_bank6 (
    .clk   (clk_log),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_select_b[6] ? slot_b : slot_a),
    .rdata (bank_rdata[6])
  );

  wl_log_bank u_bank7 (
    .clk   (clk_log),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_select_b[7] ? slot_b : slot_a),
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

  // Delay a passed word to the cycle in which the bank's read data would arrive
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      pass_first_a <= '0;
      pass_first_b <= '0;
      pass_second_a <= '0;
      pass_second_b <= '0;
      pass_second_bank <= '1;
    end else begin
      pass_first_a <= dist_pass & dist_bank0 & {8{dist_take0}};
      pass_first_b <= dist_pass & dist_bank1 & {8{dist_take1}};
      pass_second_a <= pass_first_a;
      pass_second_b <= pass_first_b;
      pass_second_bank <= ~(pass_first_a | pass_first_b);
    end
  end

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

  // Hand each link its bank's read data or its passed word
  // The selects are one-hot flops, so the bank output sees one AND-OR gate.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      queue_data[bank] = (bank_rdata[bank] & {128{pass_second_bank[bank]}})
                       | (pass_a & {128{pass_second_a[bank]}})
                       | (pass_b & {128{pass_second_b[bank]}});
    end
  end

endmodule
