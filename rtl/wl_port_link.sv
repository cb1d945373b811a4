// Log side of one port's buffers
module wl_port_link (
  input  logic         clk_log,
  input  logic         rst_n,
  input  logic         scan_en,

  // Partition, log edge
  output logic         lg_rst_n,
  output logic         lg_log_ready,
  input  logic         lg_port_ready,
  input  logic [3:0]   lg_ob_wptr_gray,
  output logic [3:0]   lg_ob_rptr_gray,
  output logic         lg_ob_rd,
  output logic [2:0]   lg_ob_raddr,
  output logic         lg_ib_we,
  output logic [2:0]   lg_ib_waddr,
  output logic [127:0] lg_ib_wdata,
  output logic [3:0]   lg_ib_wptr_gray,
  input  logic [3:0]   lg_ib_rptr_gray,

  // Merge
  output logic         request_one,
  output logic         request_two,
  input  logic         grant,

  // Replay queue in the log
  input  logic         replay,
  output logic         queue_read,
  input  logic         queue_ack,
  input  logic [127:0] queue_data
);

  localparam int HOLD_BITS = $clog2(wl_pkg::READY_LOW_CYCLES + 1);

  (* keep *) logic rst_q;
  logic                 port_ready_sync;
  logic                 port_seen;
  logic                 log_ready;
  logic                 ready_next;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;
  logic                 running;
  logic                 staying;
  logic                 pointers_zero;
  logic                 clear_pointers;

  logic [3:0] ob_wptr_gray;
  logic [3:0] ob_wptr;
  logic [3:0] ob_rptr;
  logic [3:0] ob_rptr_next;
  logic [3:0] ob_rptr_gray;
  logic [3:0] ob_used;

  logic [3:0] ib_rptr_gray;
  logic [3:0] ib_rptr;
  logic [3:0] ib_wptr;
  logic [3:0] ib_wptr_next;
  logic [3:0] ib_wptr_gray;
  logic [3:0] ib_used;
  logic       ib_room;
  logic [4:0] ib_committed;
  logic       ib_first_read;
  logic       ib_second_read;
  logic       ib_third_read;

  logic         hold_keep;
  logic         hold_shift;
  logic         hold_valid0;
  logic         hold_valid1;
  logic [127:0] hold_word0;
  logic [127:0] hold_word1;
  logic         hold_load0;
  logic         hold_load1;
  logic         hold_clk0;
  logic         hold_clk1;

  // Register the log reset for the link and its partition
  // Keep one register per link, because each drives its own partition pin.
  always_ff @(posedge clk_log) begin
    rst_q <= rst_n;
  end

  assign lg_rst_n = rst_q;

  // Synchronize the port half's ready, with a third flop as the view
  // The synchronizer output shows a fall one cycle early, so ready falls
  // together with the view and the requests can be registered from it.
  // Neither has a reset, so that a log reset cannot hide the port half's ready.
  wl_sync u_port_ready_sync (
    .clk   (clk_log),
    .clear (1'b0),
    .d     (lg_port_ready),
    .q     (port_ready_sync)
  );

  always_ff @(posedge clk_log) begin
    port_seen <= port_ready_sync;
  end

  // Lower ready on reset or on a fall of the port half's ready, raise it after the hold
  // The hold also covers the last granted word, which leaves the read
  // register within 3 cycles.
  assign pointers_zero = (ob_rptr == 4'd0) && (ib_wptr == 4'd0);

  always_comb begin
    ready_next = log_ready;
    if (log_ready && port_seen && !port_ready_sync) begin
      ready_next = 1'b0;
    end
    if (!log_ready && hold_done && pointers_zero) begin
      ready_next = 1'b1;
    end
    if (!rst_q) begin
      ready_next = 1'b0;
    end
  end

  // Count own cycles since ready last changed
  assign hold_done = hold_count == HOLD_BITS'(wl_pkg::READY_LOW_CYCLES);

  always_ff @(posedge clk_log) begin
    log_ready <= ready_next;
    if (!rst_q || ready_next != log_ready) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + HOLD_BITS'(1);
    end
  end

  assign lg_log_ready = log_ready;

  // Run once ready has been high for the hold and the port half is seen ready
  // A link that runs now and keeps ready also runs in the next cycle.
  assign running = log_ready & hold_done & port_seen;
  assign staying = running & ready_next;

  // Clear the pointers only while both flags are low
  assign clear_pointers = !log_ready && !port_seen;

  // Synchronize the port's pointers, held at zero while not running
  wl_sync #(.WIDTH(4)) u_ob_wptr_sync (
    .clk   (clk_log),
    .clear (!running),
    .d     (lg_ob_wptr_gray),
    .q     (ob_wptr_gray)
  );

  wl_sync #(.WIDTH(4)) u_ib_rptr_sync (
    .clk   (clk_log),
    .clear (!running),
    .d     (lg_ib_rptr_gray),
    .q     (ib_rptr_gray)
  );

  assign ob_wptr[3] = ob_wptr_gray[3];
  assign ob_wptr[2] = ob_wptr[3] ^ ob_wptr_gray[2];
  assign ob_wptr[1] = ob_wptr[2] ^ ob_wptr_gray[1];
  assign ob_wptr[0] = ob_wptr[1] ^ ob_wptr_gray[0];

  assign ib_rptr[3] = ib_rptr_gray[3];
  assign ib_rptr[2] = ib_rptr[3] ^ ib_rptr_gray[2];
  assign ib_rptr[1] = ib_rptr[2] ^ ib_rptr_gray[1];
  assign ib_rptr[0] = ib_rptr[1] ^ ib_rptr_gray[0];

  // Advance the outbound read pointer on a grant
  assign ob_rptr_next = ob_rptr + 4'd1;

  always_ff @(posedge clk_log) begin
    if (clear_pointers) begin
      ob_rptr <= '0;
      ob_rptr_gray <= '0;
    end else if (grant) begin
      ob_rptr <= ob_rptr_next;
      ob_rptr_gray <= ob_rptr_next ^ (ob_rptr_next >> 1);
    end
  end

  assign lg_ob_rptr_gray = ob_rptr_gray;

  // Read the granted entry, addressed from the pointer before the grant
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      lg_ob_rd <= 1'b0;
    end else begin
      lg_ob_rd <= grant;
    end
  end

  always_ff @(posedge clk_log) begin
    if (grant) begin
      lg_ob_raddr <= ob_rptr[2:0];
    end
  end

  // Register the requests from the pointer before this cycle's grant
  // The merge asks for two words from a port granted in the last cycle. A
  // request is registered only for a cycle in which the link still runs, so
  // no grant starts a read after the link has stopped.
  assign ob_used = ob_wptr - ob_rptr;

  always_ff @(posedge clk_log) begin
    request_one <= staying && (ob_wptr_gray != ob_rptr_gray);
    request_two <= staying && (ob_used > 4'd1);
  end

  // Count inbound entries written, held, in flight and asked for
  // The two hold registers let the link read ahead of the inbound buffer's
  // room, so a wait for a bank costs the port nothing while they are full.
  assign ib_used = ib_wptr - ib_rptr;
  assign ib_room = ib_used < 4'd8;
  assign ib_committed = 5'(ib_used) + 5'(hold_valid0) + 5'(hold_valid1)
                      + 5'(ib_first_read) + 5'(ib_second_read) + 5'(ib_third_read)
                      + 5'(queue_read);

  // Ask the log for a queue word while the buffer and the holds have room
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      queue_read <= 1'b0;
      ib_first_read <= 1'b0;
      ib_second_read <= 1'b0;
      ib_third_read <= 1'b0;
    end else begin
      queue_read <= staying && replay && (ib_committed < 5'd10);
      ib_first_read <= queue_ack;
      ib_second_read <= ib_first_read;
      ib_third_read <= ib_second_read;
    end
  end

  // Hold each queue word until the inbound buffer has room
  // A word that arrives after replay or the link has stopped is dropped, so
  // no word of an ended replay reaches the port.
  assign lg_ib_we = hold_valid0 && ib_room && running && replay;
  assign hold_keep = rst_q && running && replay;
  assign hold_shift = lg_ib_we && hold_valid1;
  assign hold_load0 = hold_keep && ib_third_read && (!hold_valid0 || (lg_ib_we && !hold_valid1));
  assign hold_load1 = hold_keep && ib_third_read && hold_valid0 && !(lg_ib_we && !hold_valid1);

  always_ff @(posedge clk_log) begin
    if (!hold_keep) begin
      hold_valid0 <= 1'b0;
      hold_valid1 <= 1'b0;
    end else begin
      hold_valid0 <= hold_load0 || hold_shift || (hold_valid0 && !lg_ib_we);
      hold_valid1 <= hold_load1 || (hold_valid1 && !hold_shift);
    end
  end

  wl_clock_gate u_hold0_gate (
    .clk         (clk_log),
    .enable      (hold_load0 || hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clk0)
  );

  wl_clock_gate u_hold1_gate (
    .clk         (clk_log),
    .enable      (hold_load1),
    .test_enable (scan_en),
    .gated_clk   (hold_clk1)
  );

  always_ff @(posedge hold_clk0) begin
    hold_word0 <= hold_shift ? hold_word1 : queue_data;
  end

  always_ff @(posedge hold_clk1) begin
    hold_word1 <= queue_data;
  end

  // Check that the holds never overflow
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_q) begin
      assert (!(ib_third_read && hold_valid0 && hold_valid1 && !lg_ib_we));
      assert (hold_valid0 || !hold_valid1);
    end
  end

  // Write the first held word into the inbound buffer
  assign lg_ib_waddr = ib_wptr[2:0];
  assign lg_ib_wdata = hold_word0;
  assign ib_wptr_next = ib_wptr + 4'd1;

  always_ff @(posedge clk_log) begin
    if (clear_pointers) begin
      ib_wptr <= '0;
      ib_wptr_gray <= '0;
    end else if (lg_ib_we) begin
      ib_wptr <= ib_wptr_next;
      ib_wptr_gray <= ib_wptr_next ^ (ib_wptr_next >> 1);
    end
  end

  assign lg_ib_wptr_gray = ib_wptr_gray;

endmodule
