// Merge of port words into the log
module wl_merge (
  input  logic             clk_log,
  input  logic             rst_n,

  // Links
  input  logic [7:0]       request_one,
  input  logic [7:0]       request_two,
  output logic [7:0]       grant,
  input  logic [7:0][127:0] port_word,

  // Drain
  input  logic             flush_mode,
  input  logic             replay_active,
  input  logic [11:0]      read_pointer,
  output logic [11:0]      reserve_pointer,
  output logic [11:0]      commit_pointer,

  // Log write stage
  output logic [127:0]     word_a,
  output logic [127:0]     word_b,
  output logic             write_a,
  output logic             write_b
);

  logic        rst_q;
  logic [11:0] used;
  logic [11:0] reserve_one;
  logic [11:0] reserve_two;
  logic [6:0]  quiet;
  logic        filler;
  logic        filler_next;
  logic        enable;

  logic [7:0]  last_grant;
  logic [7:0]  start_mask;
  logic [7:0]  eligible;
  logic [15:0] order;
  logic [15:0] any_below [5];
  logic [15:0] two_below [5];
  logic [15:0] first_pick;
  logic [15:0] second_pick;
  logic [7:0]  first;
  logic [7:0]  second;
  logic [7:0]  last;
  logic [7:0]  last_below;
  logic        last_seen;

  logic [7:0]  read_sel_a;
  logic [7:0]  read_sel_b;
  logic        read_write_a;
  logic        read_write_b;
  logic        read_filler;
  logic [7:0]  mux_sel_a;
  logic [7:0]  mux_sel_b;
  logic        mux_write_a;
  logic        mux_write_b;
  logic        mux_filler;

  always_ff @(posedge clk_log) begin
    rst_q <= rst_n;
  end

  // Pad an odd last word with a filler after 64 quiet cycles in a flush
  always_ff @(posedge clk_log) begin
    if (!rst_q || !flush_mode || filler || (|request_one)) begin
      quiet <= '0;
    end else if (!quiet[6]) begin
      quiet <= quiet + 7'd1;
    end
  end

  assign used = reserve_pointer - read_pointer;
  assign filler_next = rst_q && flush_mode && quiet[6] && reserve_pointer[0] && !filler
                    && !(|request_one) && (used < 12'd2046);

  // Register the grant enable, so that the grant sees only flops
  // The room test leaves space for this cycle's grants and the next one's.
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      filler <= 1'b0;
      enable <= 1'b0;
    end else begin
      filler <= filler_next;
      enable <= !replay_active && !filler_next && (used < 12'd2044);
    end
  end

  // Take a port granted last cycle only on its two-word request
  assign eligible = ((last_grant & request_two) | (~last_grant & request_one)) & {8{enable}};

  // Order the ports from the round-robin start, each port once
  assign order = {eligible & ~start_mask, eligible & start_mask};

  // Count requests below each position, saturating at two
  always_comb begin
    any_below[0] = {order[14:0], 1'b0};
    two_below[0] = '0;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << level)) begin
          any_below[level + 1][i] = any_below[level][i] | any_below[level][i - (1 << level)];
          two_below[level + 1][i] = two_below[level][i] | two_below[level][i - (1 << level)]
                                  | (any_below[level][i] & any_below[level][i - (1 << level)]);
        end else begin
          any_below[level + 1][i] = any_below[level][i];
          two_below[level + 1][i] = two_below[level][i];
        end
      end
    end
  end

  assign first_pick = order & ~any_below[4];
  assign second_pick = order & any_below[4] & ~two_below[4];
  assign first = first_pick[7:0] | first_pick[15:8];
  assign second = second_pick[7:0] | second_pick[15:8];
  assign grant = first | second;

  // Start next time after the last port granted
  assign last = (|second) ? second : first;

  always_comb begin
    last_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      last_below[i] = last_seen;
      last_seen = last_seen | last[i];
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      last_grant <= '0;
      start_mask <= '1;
    end else begin
      last_grant <= grant;
      if (|first) begin
        start_mask <= last_below | {8{last[7]}};
      end
    end
  end

  // Reserve log words at the grant
  // Both sums are formed beside the arbiter, which then only selects one.
  assign reserve_one = reserve_pointer + 12'd1;
  assign reserve_two = reserve_pointer + 12'd2;

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      reserve_pointer <= '0;
    end else if (|second) begin
      reserve_pointer <= reserve_two;
    end else if ((|first) || filler) begin
      reserve_pointer <= reserve_one;
    end
  end

  // Follow the grants through the partition read register
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      read_write_a <= 1'b0;
      read_write_b <= 1'b0;
      read_filler <= 1'b0;
      mux_write_a <= 1'b0;
      mux_write_b <= 1'b0;
      mux_filler <= 1'b0;
    end else begin
      read_write_a <= (|first) | filler;
      read_write_b <= |second;
      read_filler <= filler;
      mux_write_a <= read_write_a;
      mux_write_b <= read_write_b;
      mux_filler <= read_filler;
    end
  end

  always_ff @(posedge clk_log) begin
    read_sel_a <= first;
    read_sel_b <= second;
    mux_sel_a <= read_sel_a;
    mux_sel_b <= read_sel_b;
  end

  // Select the granted words, the earlier one in slot a
  always_comb begin
    word_a = '0;
    word_b = '0;
    for (int port = 0; port < 8; port++) begin
      word_a = word_a | (port_word[port] & {128{mux_sel_a[port]}});
      word_b = word_b | (port_word[port] & {128{mux_sel_b[port]}});
    end
    word_a[7:0] = word_a[7:0] | (wl_pkg::FILLER_HEADER & {8{mux_filler}});
  end

  assign write_a = mux_write_a;
  assign write_b = mux_write_b;

  // Count the words handed to the banks
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= commit_pointer + {11'd0, mux_write_a} + {11'd0, mux_write_b};
    end
  end

endmodule
