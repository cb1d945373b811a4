// AXI4 channel bookkeeping of the drain
module wl_drain_axi (
  input  logic         clk_log,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         log_reset,

  // Burst commands
  input  logic [39:0]  burst_address,
  input  logic [3:0]   burst_last,
  input  logic         write_push,
  output logic         write_free,
  input  logic         read_push,
  output logic         read_free,

  // Write beats from the log
  input  logic         beat_push,
  input  logic [255:0] beat_data,
  output logic         beat_pop,
  output logic         beat_written,

  // Read beats to the distributor
  input  logic         read_open,
  output logic         read_beat,
  output logic         response_error,
  output logic         completing,
  output logic         busy,

  // AXI4 master
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic         aw_fire;
  logic         ar_fire;
  logic         w_fire;
  logic         b_fire;
  logic         r_fire;

  logic [1:0][3:0] burst_lengths;
  logic         length_head;
  logic         length_tail;
  logic [1:0]   length_count;
  logic [3:0]   beat_index;
  logic         head_next;
  logic [1:0]   count_next;
  logic [3:0]   index_next;
  logic [3:0]   length_next;
  logic         stamped;
  logic         completing_next;

  logic [3:0]   write_responses;
  logic [2:0]   read_bursts;

  logic [2:0]   fifo_count;
  logic [2:0]   fill_slot;
  logic [3:0]   entry_shift;
  logic [3:0]   entry_load;
  logic [3:0]   entry_clk;
  logic [255:0] entry0;
  logic [255:0] entry1;
  logic [255:0] entry2;
  logic [255:0] entry3;

  // Fixed burst shape
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_bready = 1'b1;

  assign aw_fire = axi_awvalid && axi_awready;
  assign ar_fire = axi_arvalid && axi_arready;
  assign w_fire = axi_wvalid && axi_wready;
  assign b_fire = axi_bvalid;
  assign r_fire = axi_rvalid && axi_rready;

  // Hold the address channels until accepted
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (write_push) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (read_push) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_log) begin
    if (write_push) begin
      axi_awaddr <= burst_address;
    end
  end

  always_ff @(posedge clk_log) begin
    if (read_push) begin
      axi_araddr <= burst_address;
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      axi_awlen <= '0;
      axi_arlen <= '0;
    end else begin
      if (write_push) begin
        axi_awlen <= {4'd0, burst_last};
      end
      if (read_push) begin
        axi_arlen <= {4'd0, burst_last};
      end
    end
  end

  // Queue the lengths of accepted write bursts for the W channel
  always_ff @(posedge clk_log) begin
    if (aw_fire) begin
      burst_lengths[length_tail] <= axi_awlen[3:0];
    end
  end

  assign head_next = length_head ^ (w_fire && axi_wlast);
  assign count_next = length_count + {1'b0, aw_fire} - {1'b0, w_fire && axi_wlast};
  assign index_next = w_fire ? ((axi_wlast) ? 4'd0 : beat_index + 4'd1) : beat_index;
  assign length_next = (aw_fire && (length_tail == head_next)) ? axi_awlen[3:0] : burst_lengths[head_next];

  // Register WLAST for the beat presented next
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      length_head <= 1'b0;
      length_tail <= 1'b0;
      length_count <= '0;
      beat_index <= '0;
      axi_wlast <= 1'b0;
    end else begin
      if (aw_fire) begin
        length_tail <= !length_tail;
      end
      length_head <= head_next;
      length_count <= count_next;
      beat_index <= index_next;
      axi_wlast <= (count_next != 2'd0) && (index_next == length_next);
    end
  end

  // After a log reset, finish owed bursts without data
  // The flag is set while the log is in reset and drops once every issued
  // burst has its beats, its response and its read data.
  assign completing_next = log_reset
                        || (completing && (axi_awvalid || axi_arvalid || (length_count != 2'd0)
                                           || (write_responses != 4'd0) || (read_bursts != 3'd0)));

  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      completing <= 1'b0;
    end else begin
      completing <= completing_next;
    end
  end

  // Send a beat once its burst is accepted
  assign axi_wvalid = (length_count != 2'd0) && ((fifo_count != 3'd0) || completing);
  assign axi_wstrb = {32{stamped}};

  // Keep a presented beat's strobes until it is taken
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      stamped <= 1'b1;
    end else if (!axi_wvalid || axi_wready) begin
      stamped <= !completing_next;
    end
  end

  assign beat_pop = w_fire && (fifo_count != 3'd0);
  assign beat_written = w_fire && stamped;

  // Beat queue, head in entry 0, which drives the W channel
  // Entries move toward the head on a pop; a push lands behind the last.
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, beat_push} - {2'd0, beat_pop};
    end
  end

  assign fill_slot = fifo_count - {2'd0, beat_pop};

  // Clock an entry on a pop or a push into it
  // Which input an entry takes follows from the count alone, so the W
  // handshake reaches only the clock gates.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry_shift[index] = fifo_count > 3'(index + 1);
      entry_load[index] = (beat_pop && entry_shift[index]) || (beat_push && (fill_slot == 3'(index)));
    end
  end

  wl_clock_gate u_entry0_gate (
    .clk         (clk_log),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  wl_clock_gate u_entry1_gate (
    .clk         (clk_log),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  wl_clock_gate u_entry2_gate (
    .clk         (clk_log),
    .enable      (entry_load[2]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[2])
  );

  wl_clock_gate u_entry3_gate (
    .clk         (clk_log),
    .enable      (entry_load[3]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[3])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= entry_shift[0] ? entry1 : beat_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= entry_shift[1] ? entry2 : beat_data;
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2 <= entry_shift[2] ? entry3 : beat_data;
  end

  always_ff @(posedge entry_clk[3]) begin
    entry3 <= beat_data;
  end

  assign axi_wdata = entry0;

  // Count write responses and read bursts still owed
  always_ff @(posedge clk_log) begin
    if (!rst_n) begin
      write_responses <= '0;
      read_bursts <= '0;
    end else begin
      write_responses <= write_responses + {3'd0, aw_fire} - {3'd0, b_fire};
      read_bursts <= read_bursts + {2'd0, ar_fire} - {2'd0, r_fire && axi_rlast};
    end
  end

  // Register RREADY from the skid state
  // RREADY is high while the drain's skid register is empty. No beat is held
  // while completing, so read data is then taken at once.
  always_ff @(posedge clk_log) begin
    if (log_reset) begin
      axi_rready <= 1'b1;
    end else begin
      axi_rready <= read_open || (axi_rready && !read_beat);
    end
  end

  assign read_beat = r_fire && !completing;

  assign response_error = (b_fire && (axi_bresp != 2'b00)) || (r_fire && (axi_rresp != 2'b00));

  // Let the planner issue only while nothing is being completed
  assign write_free = !completing && !axi_awvalid && (length_count != 2'd2) && !write_responses[3];
  assign read_free = !completing && !axi_arvalid && !read_bursts[2];
  assign busy = axi_awvalid || axi_arvalid || (length_count != 2'd0)
             || (write_responses != 4'd0) || (read_bursts != 3'd0);

endmodule
