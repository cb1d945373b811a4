// Drain between the log and trace memory
module wl_drain (
  input  logic         clk_log,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,

  // Settings from the register block
  input  logic [1:0]   cfg_mode,
  input  logic         cfg_update,
  input  logic [39:9]  cfg_trace_base,
  input  logic [31:9]  cfg_trace_size,
  input  logic [31:5]  cfg_replay_len,

  // Status
  output logic         log_ready,
  output logic         drain_busy,
  output logic         axi_error,
  output logic         replay_done,
  output logic         count_request,
  output logic [26:0]  count_value,
  input  logic         count_ack,

  // Merge and log
  output logic         flush_mode,
  output logic         replay_active,
  input  logic [7:0]   port_request,
  input  logic [11:0]  reserve_pointer,
  input  logic [11:0]  commit_pointer,
  output logic [11:0]  read_pointer,
  output logic         read_request,
  output logic [9:0]   read_pair,
  input  logic         read_ack,
  input  logic         read_valid,
  input  logic [255:0] read_data,

  // Distributor
  output logic [127:0] dist_word0,
  output logic [127:0] dist_word1,
  output logic         dist_valid0,
  output logic         dist_valid1,
  output logic [7:0]   dist_bank0,
  output logic [7:0]   dist_bank1,
  output logic         dist_same_bank,
  input  logic         dist_ack0,
  input  logic         dist_ack1,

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
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic         rst_q;
  logic         axi_rst_q;
  logic [3:0]   ready_hold;

  logic         update_sync;
  logic         update_seen;
  logic         load;
  logic         region_load;
  logic         settings_clk;
  logic [1:0]   mode;
  logic [39:9]  trace_base;
  logic [31:9]  trace_size;
  logic [31:5]  replay_len;
  logic         record_mode;
  logic         replay_mode;
  logic         record_start;
  logic         replay_new;
  logic         replay_begin;
  logic         replay_fresh;
  logic [1:0]   session;

  logic [11:0]  assigned_pointer;
  logic [10:0]  ready_beats;
  logic [26:0]  offset;
  logic [4:0]   block_left;
  logic [22:0]  block_next;
  logic         full_block;
  logic         some_ready;
  logic [4:0]   ready_low;
  logic         short_read;
  logic [22:0]  next_block;
  logic         offset_changed;
  logic         offset_moved;
  logic         block_end;
  logic [4:0]   write_beats;
  logic         write_issue;
  logic [26:0]  remaining;
  logic [4:0]   read_beats;
  logic         read_issue;
  logic [4:0]   burst_beats;
  logic [26:0]  offset_next;
  logic [39:9]  address_high;
  logic [39:0]  burst_address;
  logic [2:0]   credit;
  logic         log_empty;
  logic [6:0]   quiet;
  logic         ports_quiet;

  logic         write_free;
  logic         read_free;
  logic         beat_pop;
  logic         beat_written;
  logic         read_open;
  logic         read_beat;
  logic         response_error;
  logic         completing;
  logic         axi_busy;

  logic         skid_load;
  logic         skid_full;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic         skid_error;
  logic [255:0] dist_beat;
  logic         dist_error;
  logic         capture;
  logic         beat_clk;
  logic [7:0]   lost_ports;
  logic [7:0]   port_first;
  logic [7:0]   port_second;
  logic         mark_first;
  logic         mark_second;
  logic [26:0]  trace_position;
  logic [26:0]  position_next;
  logic [26:0]  position_written;
  logic         position_block_last;
  logic         beat_counted;
  logic [26:0]  trace_count;
  logic         count_ack_sync;
  logic         count_clk;
  logic         count_load;
  logic         copy_current;
  logic         count_delivered;

  // Register the log reset and the AXI reset
  // The AXI bookkeeping resets only while both the log and the register
  // block are in reset, so a reset of either alone never cuts a burst.
  always_ff @(posedge clk_log) begin
    rst_q <= rst_n;
    axi_rst_q <= rst_n || axi_rst_n;
  end

  // Hold the log domain's ready low for 16 cycles after the reset
  // The register block samples it on clk_apb, as slow as 100 MHz, so the low
  // must outlast one clk_apb period (10 ns) with margin to be seen and to
  // give the rise that re-sends the setting. 16 cycles are 17.8 ns.
  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      ready_hold <= '0;
    end else if (!(&ready_hold)) begin
      ready_hold <= ready_hold + 4'd1;
    end
  end

  always_ff @(posedge clk_log) begin
    log_ready <= rst_q && (&ready_hold);
  end

  // Receive the settings on each toggle of the update line
  wl_sync u_update_sync (
    .clk   (clk_log),
    .clear (1'b0),
    .d     (cfg_update),
    .q     (update_sync)
  );

  always_ff @(posedge clk_log) begin
    update_seen <= update_sync;
  end

  assign load = rst_q && (update_sync != update_seen);

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      mode <= wl_pkg::MODE_IDLE;
    end else if (load) begin
      mode <= cfg_mode;
    end
  end

  // Take the region and length only when a recording or replay starts
  // A flush after a stop, and a setting sent again after a reset, stay in
  // the region of the recording or replay that is under way.
  assign region_load = record_start || replay_new;

  wl_clock_gate u_settings_gate (
    .clk         (clk_log),
    .enable      (region_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    trace_base <= cfg_trace_base;
    trace_size <= cfg_trace_size;
    replay_len <= cfg_replay_len;
  end

  assign record_mode = mode == wl_pkg::MODE_RECORD;
  assign replay_mode = mode == wl_pkg::MODE_REPLAY;
  assign flush_mode = !record_mode && !replay_active;

  // Tell a new recording or replay from a setting sent again after a reset
  // The last mode taken is kept through a log reset, so that a recording
  // or replay resumes where it stood when the log comes back.
  assign record_start = load && (cfg_mode == wl_pkg::MODE_RECORD) && (session != wl_pkg::MODE_RECORD);
  assign replay_new = load && (cfg_mode == wl_pkg::MODE_REPLAY) && (session != wl_pkg::MODE_REPLAY);

  always_ff @(posedge clk_log) begin
    if (!axi_rst_q) begin
      session <= wl_pkg::MODE_IDLE;
      replay_fresh <= 1'b0;
    end else begin
      if (load) begin
        session <= cfg_mode;
      end
      if (replay_new) begin
        replay_fresh <= 1'b1;
      end else if (replay_begin) begin
        replay_fresh <= 1'b0;
      end
    end
  end

  // Wait out the ports' last words after the log domain leaves record
  // The ports take a new mode after the log domain and then close their
  // streams. The drain counts 64 cycles without a link request, as the merge
  // does before a filler, before it takes every port's last word as granted.
  always_ff @(posedge clk_log) begin
    if (!rst_q || !flush_mode || (|port_request)) begin
      quiet <= '0;
    end else if (!quiet[6]) begin
      quiet <= quiet + 7'd1;
    end
  end

  assign ports_quiet = quiet[6];

  // Start replay once the ports are quiet, the log is empty and every write burst is done
  assign log_empty = reserve_pointer == read_pointer;
  assign replay_begin = rst_q && replay_mode && !replay_active && ports_quiet && log_empty && !axi_busy && !completing;

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_mode) begin
      replay_active <= 1'b0;
    end else if (replay_begin) begin
      replay_active <= 1'b1;
    end
  end

  // Register the planner's inputs
  // A burst is issued only after the offset has held for two cycles, so
  // these flops are current whenever one is.
  assign ready_beats = 11'((commit_pointer - assigned_pointer) >> 1);
  assign block_left = 5'd16 - {1'b0, offset[3:0]};

  always_ff @(posedge clk_log) begin
    full_block <= ready_beats >= {6'd0, block_left};
    some_ready <= ready_beats != 11'd0;
    ready_low <= ready_beats[4:0];
    short_read <= remaining < {22'd0, block_left};
    block_next <= offset[26:4] + 23'd1;
    next_block <= (block_next == trace_size) ? 23'd0 : block_next;
    address_high <= trace_base + {8'd0, offset[26:4]};
  end

  always_ff @(posedge clk_log) begin
    offset_changed <= !rst_q || record_start || replay_begin || completing || write_issue || read_issue;
    offset_moved <= offset_changed;
  end

  // Plan write bursts within 512-byte blocks
  // While recording, a burst waits for the rest of its block; in a flush
  // it takes what is there.
  assign write_beats = full_block ? block_left : ready_low;
  assign write_issue = rst_q && write_free && !replay_active && !offset_moved && !offset_changed
                    && (full_block || (!record_mode && some_ready));

  // Plan read bursts of the replay length
  assign read_beats = short_read ? remaining[4:0] : block_left;
  assign read_issue = rst_q && read_free && replay_active && !offset_moved && !offset_changed
                   && (remaining != 27'd0);

  // Move the offset to the block end or within the block
  assign burst_beats = replay_active ? read_beats : write_beats;
  assign block_end = replay_active ? !short_read : full_block;
  assign offset_next = block_end ? {next_block, 4'd0} : {offset[26:4], offset[3:0] + burst_beats[3:0]};
  assign burst_address = {address_high, offset[3:0], 5'd0};

  // Keep the position in the region through a log reset
  // Bursts cut by a log reset are finished without data, so a recording
  // goes back to the beat behind the last one written.
  always_ff @(posedge clk_log) begin
    if (!axi_rst_q || record_start) begin
      offset <= '0;
    end else if (completing && (session != wl_pkg::MODE_REPLAY)) begin
      offset <= position_written;
    end else if (replay_begin && replay_fresh) begin
      offset <= '0;
    end else if (write_issue || read_issue) begin
      offset <= offset_next;
    end
  end

  always_ff @(posedge clk_log) begin
    if (!axi_rst_q) begin
      remaining <= '0;
    end else if (replay_begin && replay_fresh) begin
      remaining <= replay_len;
    end else if (read_issue) begin
      remaining <= remaining - {22'd0, read_beats};
    end
  end

  // Count the beats written and the position behind the last one
  // The count follows the W handshake a cycle late; the block flag is
  // current by the time a block's last beat comes.
  always_ff @(posedge clk_log) begin
    if (!axi_rst_q) begin
      beat_counted <= 1'b0;
    end else begin
      beat_counted <= beat_written;
    end
  end

  always_ff @(posedge clk_log) begin
    position_block_last <= trace_position[26:4] + 23'd1 == trace_size;
  end

  assign position_next = ((&trace_position[3:0]) && position_block_last) ? 27'd0 : trace_position + 27'd1;
  assign position_written = beat_counted ? position_next : trace_position;

  always_ff @(posedge clk_log) begin
    if (!axi_rst_q || record_start) begin
      trace_position <= '0;
      trace_count <= '0;
    end else if (beat_counted) begin
      trace_position <= position_next;
      trace_count <= trace_count + 27'd1;
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      assigned_pointer <= '0;
    end else if (write_issue) begin
      assigned_pointer <= assigned_pointer + {6'd0, write_beats, 1'b0};
    end
  end

  // Read assigned pairs while the beat buffer has room
  assign read_request = rst_q && !replay_active && !completing
                     && (read_pointer != assigned_pointer) && (credit != 3'd0);
  assign read_pair = read_pointer[10:1];

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      read_pointer <= '0;
      credit <= 3'd4;
    end else begin
      if (read_ack) begin
        read_pointer <= read_pointer + 12'd2;
      end
      credit <= credit - {2'd0, read_ack} + {2'd0, beat_pop && !completing};
    end
  end

  // AXI channels
  wl_drain_axi u_axi (
    .clk_log        (clk_log),
    .rst_n          (axi_rst_q),
    .scan_en        (scan_en),
    .log_reset      (!rst_q),
    .burst_address  (burst_address),
    .burst_last     (4'(burst_beats - 5'd1)),
    .write_push     (write_issue),
    .write_free     (write_free),
    .read_push      (read_issue),
    .read_free      (read_free),
    .beat_push      (read_valid),
    .beat_data      (read_data),
    .beat_pop       (beat_pop),
    .beat_written   (beat_written),
    .read_open      (read_open),
    .read_beat      (read_beat),
    .response_error (response_error),
    .completing     (completing),
    .busy           (axi_busy),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // Distribute each read beat's words to their ports' queues
  // Filler words and the words of an errored beat are dropped here.
  assign read_open = !replay_active
                  || ((!dist_valid0 || dist_ack0) && (!dist_valid1 || dist_ack1));

  // Hold a beat that the distributor cannot take
  // The skid state has a flop of its own for the 256-bit select, to keep the
  // load on the RREADY flop small. It is always the inverse of RREADY.
  assign skid_load = read_beat && !read_open;

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= !read_open && (skid_full || read_beat);
    end
  end

  // Check the skid state against RREADY
  // In simulation the check starts one cycle after the first edge inside a
  // reset, because both flops and rst_q itself hold random values until
  // then. Synthesis drops the check either way but reads the plain form,
  // which keeps the netlist that the layouts were built from.
`ifdef SYNTHESIS
  always_ff @(posedge clk_log) begin
    if (rst_q) begin
      assert (skid_full != axi_rready);
    end
  end
`else
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_q) begin
      assert (skid_full != axi_rready);
    end
  end
`endif

  wl_clock_gate u_skid_gate (
    .clk         (clk_log),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= axi_rdata;
    skid_error <= axi_rresp != 2'b00;
  end

  // Take the held beat first, else the one on the R channel
  assign dist_beat = skid_full ? skid_data : axi_rdata;
  assign dist_error = skid_full ? skid_error : (axi_rresp != 2'b00);
  assign capture = (skid_full || read_beat) && read_open && replay_active;

  wl_clock_gate u_beat_gate (
    .clk         (clk_log),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Mark the first word for each port after a beat with an error response
  // Its header bit 7 then says that words were lost ahead of it, because
  // the dropped words could have been any port's. Fillers carry the bit
  // already and never reach a port.
  assign port_first = (8'd1 << dist_beat[6:4]) & {8{!dist_beat[7]}};
  assign port_second = (8'd1 << dist_beat[134:132]) & {8{!dist_beat[135]}};
  assign mark_first = |(lost_ports & port_first);
  assign mark_second = |(lost_ports & port_second & ~port_first);

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      lost_ports <= '0;
    end else if (capture && dist_error) begin
      lost_ports <= '1;
    end else if (capture) begin
      lost_ports <= lost_ports & ~port_first & ~port_second;
    end
  end

  always_ff @(posedge beat_clk) begin
    dist_word0 <= {dist_beat[127:8], dist_beat[7] || mark_first, dist_beat[6:0]};
    dist_word1 <= {dist_beat[255:136], dist_beat[135] || mark_second, dist_beat[134:128]};
    dist_bank0 <= 8'd1 << dist_beat[6:4];
    dist_bank1 <= 8'd1 << dist_beat[134:132];
    dist_same_bank <= dist_beat[6:4] == dist_beat[134:132];
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q || !replay_active) begin
      dist_valid0 <= 1'b0;
      dist_valid1 <= 1'b0;
    end else if (capture) begin
      dist_valid0 <= !dist_beat[7] && !dist_error;
      dist_valid1 <= !dist_beat[135] && !dist_error;
    end else begin
      dist_valid0 <= dist_valid0 && !dist_ack0;
      dist_valid1 <= dist_valid1 && !dist_ack1;
    end
  end

  // Status
  // Keep the error through a log reset; clear it when the mode changes
  always_ff @(posedge clk_log) begin
    if (!axi_rst_q || (load && (cfg_mode != session))) begin
      axi_error <= 1'b0;
    end else if (response_error) begin
      axi_error <= 1'b1;
    end
  end

  always_ff @(posedge clk_log) begin
    if (!rst_q) begin
      replay_done <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      replay_done <= replay_active && (remaining == 27'd0) && !axi_busy
                  && !skid_full && !dist_valid0 && !dist_valid1;
      drain_busy <= !log_empty || axi_busy || completing || (replay_active && !replay_done)
                 || (flush_mode && !ports_quiet) || !count_delivered;
    end
  end

  // Count bytes written, in beats
  // Hand the count to the register block
  // A new copy is held each time the register block acknowledges the last.
  wl_sync u_count_ack_sync (
    .clk   (clk_log),
    .clear (1'b0),
    .d     (count_ack),
    .q     (count_ack_sync)
  );

  assign count_load = !axi_rst_q || (count_ack_sync == count_request);

  wl_clock_gate u_count_gate (
    .clk         (clk_log),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!axi_rst_q) begin
      count_request <= 1'b0;
      count_value <= '0;
    end else begin
      count_request <= !count_request;
      count_value <= trace_count;
    end
  end

  // Track whether the register block holds the current count
  // Each load follows the acknowledge of the copy before it, so the copy
  // is delivered once a load finds it still equal to the count.
  always_ff @(posedge clk_log) begin
    if (!axi_rst_q) begin
      copy_current <= 1'b1;
      count_delivered <= 1'b0;
    end else if (beat_counted || record_start) begin
      copy_current <= 1'b0;
      count_delivered <= 1'b0;
    end else if (count_load) begin
      copy_current <= 1'b1;
      count_delivered <= copy_current;
    end
  end

endmodule
