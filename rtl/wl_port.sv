// Wavellite-NIR port partition
module wl_port
  import wl_pkg::*;
(
  // Cluster edge
  input  logic                            clk_port,
  input  logic                            rst_port_n,
  input  logic                            ev_start,
  input  logic [FIFO_CHANNELS-1:0]        ev_push,
  input  logic [64*FIFO_CHANNELS-1:0]     ev_data,
  input  logic [31:0]                     ev_irq,
  input  logic [31:0]                     ev_pins,
  output logic                            throttle,
  output logic [FIFO_CHANNELS-1:0]        rp_push,
  output logic [64*FIFO_CHANNELS-1:0]     rp_data,
  output logic [31:0]                     rp_irq,
  output logic [31:0]                     rp_pins,

  // Log edge
  input  logic                            clk_log,
  input  logic                            lg_rst_n,
  input  logic                            lg_log_ready,
  output logic                            lg_port_ready,
  output logic [BUF_PTR_BITS-1:0]         lg_ob_wptr_gray,
  input  logic [BUF_PTR_BITS-1:0]         lg_ob_rptr_gray,
  input  logic                            lg_ob_rd,
  input  logic [BUF_ADDR_BITS-1:0]        lg_ob_raddr,
  output logic [WORD_BITS-1:0]            lg_ob_rdata,
  input  logic                            lg_ib_we,
  input  logic [BUF_ADDR_BITS-1:0]        lg_ib_waddr,
  input  logic [WORD_BITS-1:0]            lg_ib_wdata,
  input  logic [BUF_PTR_BITS-1:0]         lg_ib_wptr_gray,
  output logic [BUF_PTR_BITS-1:0]         lg_ib_rptr_gray,
  input  logic [TIMEBASE_BITS-1:0]        timebase_gray,
  input  logic                            timebase_valid,
  input  logic [2:0]                      cfg_port_id,
  input  logic [1:0]                      cfg_mode,
  input  logic                            cfg_update,
  output logic                            sts_late,
  output logic                            sts_lost,

  // Scan, stitched after synthesis
  input  logic                            scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]     scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]     scan_out
);

  assign scan_out = '0;

  // Synchronize the reset, ready, update and timebase

  logic                     port_rst_n;
  logic                     log_ready;
  logic                     update;
  logic [TIMEBASE_BITS-1:0] timebase_sync;
  logic                     timebase_valid_sync;

  wl_sync u_reset_sync (
    .clk   (clk_port),
    .clear (1'b0),
    .d     (rst_port_n),
    .q     (port_rst_n)
  );

  wl_sync u_log_ready_sync (
    .clk   (clk_port),
    .clear (1'b0),
    .d     (lg_log_ready),
    .q     (log_ready)
  );

  wl_sync u_update_sync (
    .clk   (clk_port),
    .clear (1'b0),
    .d     (cfg_update),
    .q     (update)
  );

  wl_sync #(
    .WIDTH (TIMEBASE_BITS)
  ) u_timebase_sync (
    .clk   (clk_port),
    .clear (1'b0),
    .d     (timebase_gray),
    .q     (timebase_sync)
  );

  wl_sync u_timebase_valid_sync (
    .clk   (clk_port),
    .clear (1'b0),
    .d     (timebase_valid),
    .q     (timebase_valid_sync)
  );

  // Take the mode and run the buffer handshake

  logic running;
  logic sync_clear;
  logic pointer_clear;
  logic outbound_zero;
  logic inbound_zero;
  logic record_mode;
  logic record_on;
  logic replay_on;
  logic replay_previous;
  logic stage_clear;
  logic record_drained;
  logic release_late;
  logic lost;

  wl_port_control u_control (
    .clk            (clk_port),
    .rst_n          (port_rst_n),
    .log_ready      (log_ready),
    .pointers_zero  (outbound_zero & inbound_zero),
    .update         (update),
    .cfg_mode       (cfg_mode),
    .record_drained (record_drained),
    .late           (release_late),
    .lost           (lost),
    .ready_pin      (lg_port_ready),
    .running        (running),
    .sync_clear     (sync_clear),
    .pointer_clear  (pointer_clear),
    .record_mode    (record_mode),
    .record_on      (record_on),
    .replay_on      (replay_on),
    .replay_previous (replay_previous),
    .stage_clear    (stage_clear),
    .sts_late       (sts_late),
    .sts_lost       (sts_lost)
  );

  // Capture and stamp the events

  logic [STAMP_BITS-1:0]                 count;
  logic                                  origin;
  logic [CHANNELS-1:0]                   capture_write;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] capture_payload;
  logic [TAG_BITS-1:0]                   tag;
  logic                                  base_request;
  logic                                  start_request;
  logic                                  sync_request;
  logic [TIMEBASE_BITS-1:0]              sync_timebase;
  logic                                  sync_timebase_valid;
  logic                                  capture_lost;

  wl_port_capture u_capture (
    .clk                 (clk_port),
    .rst_n               (port_rst_n),
    .ev_start            (ev_start),
    .ev_push             (ev_push),
    .ev_data             (ev_data),
    .ev_irq              (ev_irq),
    .ev_pins             (ev_pins),
    .record_on           (record_on),
    .record_held         (record_mode & !running),
    .timebase_gray       (timebase_sync),
    .timebase_valid      (timebase_valid_sync),
    .count               (count),
    .origin              (origin),
    .write               (capture_write),
    .write_payload       (capture_payload),
    .tag                 (tag),
    .base_request        (base_request),
    .start_request       (start_request),
    .sync_request        (sync_request),
    .sync_timebase       (sync_timebase),
    .sync_timebase_valid (sync_timebase_valid),
    .lost                (capture_lost)
  );

  // Share the staging entries between the record queues and the replay buffer
  // In replay the unpacker never writes a full queue, so no pop of the
  // release unit needs to free a slot for a write. This keeps ev_start off the
  // entry write enables, and the pops that wait for it reach the queues as
  // late pops, which they register both ways. The data selects fan out
  // to every entry, so they take replay_on of the previous cycle from its
  // flop. Neither source writes while the two flags differ: the unpacker
  // writes three cycles after replay begins at the earliest, and capture
  // writes only after replay_previous has fallen.
  logic [CHANNELS-1:0]                       stage_write;
  logic [STAMP_BITS-1:0]                     stage_write_stamp;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]     stage_write_payload;
  logic [AUX_BITS-1:0]                       stage_write_aux;
  logic [CHANNELS-1:0]                       stage_pop;
  logic [CHANNELS-1:0]                       stage_pop_late;
  logic [CHANNELS-1:0]                       stage_pop_frees;
  logic [CHANNELS-1:0]                       head_valid;
  logic [CHANNELS-1:0][STAMP_BITS-1:0]       head_stamp;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]     head_payload;
  logic [CHANNELS-1:0][AUX_BITS-1:0]         head_aux;
  logic [CHANNELS-1:0]                       kept_valid;
  logic [CHANNELS-1:0][AUX_BITS-1:0]         kept_aux;
  logic [CHANNELS-1:0]                       next_successor;
  logic [CHANNELS-1:0][STAGE_COUNT_BITS-1:0] occupancy;
  logic                                      stage_empty;
  logic                                      stage_overflow;

  logic [CHANNELS-1:0]                       encode_pop;
  logic [CHANNELS-1:0]                       release_pop;
  logic [CHANNELS-1:0]                       release_pop_on_start;
  logic                                      entry_write;
  logic [STAMP_BITS-1:0]                     entry_stamp;
  logic [PAYLOAD_BITS-1:0]                   entry_payload;
  logic [AUX_BITS-1:0]                       entry_aux;
  logic [CHANNELS-1:0]                       entry_bank;

  always_comb begin
    if (replay_on) begin
      stage_write = entry_bank;
      stage_pop = release_pop;
      stage_pop_late = release_pop_on_start;
      stage_pop_frees = '0;
    end else begin
      stage_write = capture_write;
      stage_pop = encode_pop;
      stage_pop_late = '0;
      stage_pop_frees = encode_pop;
    end
    if (replay_previous) begin
      stage_write_stamp = entry_stamp;
      stage_write_aux = entry_aux;
      for (int b = 0; b < CHANNELS; b++) begin
        stage_write_payload[b] = entry_payload;
      end
    end else begin
      stage_write_stamp = count;
      stage_write_aux = AUX_BITS'(tag);
      stage_write_payload = capture_payload;
    end
  end

  wl_port_stage u_stage (
    .clk            (clk_port),
    .clear          (stage_clear),
    .scan_en        (scan_en),
    .write          (stage_write),
    .write_stamp    (stage_write_stamp),
    .write_payload  (stage_write_payload),
    .write_aux      (stage_write_aux),
    .pop            (stage_pop),
    .pop_late       (stage_pop_late),
    .late_select    (ev_start),
    .pop_frees      (stage_pop_frees),
    .head_valid     (head_valid),
    .head_stamp     (head_stamp),
    .head_payload   (head_payload),
    .head_aux       (head_aux),
    .kept_valid     (kept_valid),
    .kept_aux       (kept_aux),
    .next_successor (next_successor),
    .occupancy      (occupancy),
    .empty          (stage_empty),
    .overflow       (stage_overflow)
  );

  // Keep the record path off the staging entries until replay has left them
  // The entries are cleared one cycle after replay_on falls, so the encoder
  // and the throttle would read replay entries as records in that cycle.
  logic                    record_path;

  assign record_path = !replay_on & !replay_previous;

  logic                    word_space;
  logic                    word_write;
  logic [WORD_BITS-1:0]    word;
  logic [1:0]              packer_words;
  logic                    encode_empty;
  logic                    encode_overflow;

  wl_port_encode u_encode (
    .clk                 (clk_port),
    .clear               (!running),
    .scan_en             (scan_en),
    .record_on           (record_on),
    .port_id             (cfg_port_id),
    .head_valid          (kept_valid & {CHANNELS{record_path}}),
    .head_stamp          (head_stamp),
    .head_payload        (head_payload),
    .head_aux            (kept_aux),
    .pop                 (encode_pop),
    .tag                 (tag),
    .count               (count),
    .origin              (origin),
    .base_request        (base_request),
    .start_request       (start_request),
    .sync_request        (sync_request),
    .sync_timebase       (sync_timebase),
    .sync_timebase_valid (sync_timebase_valid),
    .word_space          (word_space),
    .word_write          (word_write),
    .word                (word),
    .whole_words         (packer_words),
    .empty               (encode_empty),
    .overflow            (encode_overflow)
  );

  // Hold the outbound and inbound words

  logic [BUF_PTR_BITS-1:0]  outbound_pending;
  logic                     outbound_empty;
  logic                     second_write;
  logic [BUF_ADDR_BITS-1:0] second_write_address;
  logic [WORD_BITS-1:0]     second_write_data;
  logic [BUF_ADDR_BITS-1:0] second_read_address;
  logic [WORD_BITS-1:0]     second_read_data;
  logic                     inbound_valid;
  logic [WORD_BITS-1:0]     inbound_word;
  logic                     inbound_pop;

  wl_port_obuf u_obuf (
    .clk_port            (clk_port),
    .running             (running),
    .sync_clear          (sync_clear),
    .pointer_clear       (pointer_clear),
    .pointer_zero        (outbound_zero),
    .scan_en             (scan_en),
    .word_write          (word_write),
    .word                (word),
    .word_space          (word_space),
    .pending             (outbound_pending),
    .empty               (outbound_empty),
    .replay              (replay_on),
    .stage_write         (second_write),
    .stage_write_address (second_write_address),
    .stage_write_data    (second_write_data),
    .stage_read_address  (second_read_address),
    .stage_read_data     (second_read_data),
    .lg_ob_wptr_gray     (lg_ob_wptr_gray),
    .lg_ob_rptr_gray     (lg_ob_rptr_gray),
    .clk_log             (clk_log),
    .lg_rst_n            (lg_rst_n),
    .lg_ob_rd            (lg_ob_rd),
    .lg_ob_raddr         (lg_ob_raddr),
    .lg_ob_rdata         (lg_ob_rdata)
  );

  wl_port_ibuf u_ibuf (
    .clk_port            (clk_port),
    .running             (running),
    .sync_clear          (sync_clear),
    .pointer_clear       (pointer_clear),
    .pointer_zero        (inbound_zero),
    .replay              (replay_on),
    .scan_en             (scan_en),
    .stage_write         (second_write),
    .stage_write_address (second_write_address),
    .stage_write_data    (second_write_data),
    .stage_read_address  (second_read_address),
    .stage_read_data     (second_read_data),
    .word_valid          (inbound_valid),
    .word                (inbound_word),
    .word_pop            (inbound_pop),
    .clk_log             (clk_log),
    .lg_rst_n            (lg_rst_n),
    .lg_ib_we            (lg_ib_we),
    .lg_ib_waddr         (lg_ib_waddr),
    .lg_ib_wdata         (lg_ib_wdata),
    .lg_ib_wptr_gray     (lg_ib_wptr_gray),
    .lg_ib_rptr_gray     (lg_ib_rptr_gray)
  );

  // Unpack and release the replayed records

  logic [REPLAY_COUNT_BITS-1:0] buffer_count;

  wl_port_unpack u_unpack (
    .clk           (clk_port),
    .clear         (!replay_on),
    .scan_en       (scan_en),
    .word_valid    (inbound_valid),
    .word          (inbound_word),
    .word_pop      (inbound_pop),
    .buffer_count  (buffer_count),
    .entry_write   (entry_write),
    .entry_stamp   (entry_stamp),
    .entry_payload (entry_payload),
    .entry_aux     (entry_aux)
  );

  wl_port_release u_release (
    .clk            (clk_port),
    .rst_n          (port_rst_n),
    .clear          (!replay_on),
    .scan_en        (scan_en),
    .ev_start       (ev_start),
    .head_valid     (head_valid),
    .head_stamp     (head_stamp),
    .head_payload   (head_payload),
    .head_aux       (head_aux),
    .next_successor (next_successor),
    .pop            (release_pop),
    .pop_on_start   (release_pop_on_start),
    .entry_write    (entry_write),
    .entry_stamp    (entry_stamp),
    .entry_bank     (entry_bank),
    .buffer_count   (buffer_count),
    .rp_push        (rp_push),
    .rp_data        (rp_data),
    .rp_irq         (rp_irq),
    .rp_pins        (rp_pins),
    .late           (release_late)
  );

  // Throttle the cluster and collect losses

  wl_port_throttle u_throttle (
    .clk              (clk_port),
    .rst_n            (port_rst_n),
    .hold             (!port_rst_n | !running),
    .record_path      (record_path),
    .occupancy        (occupancy),
    .write            (capture_write),
    .pop              (encode_pop),
    .outbound_pending (outbound_pending),
    .packer_words     (packer_words),
    .throttle         (throttle)
  );

  assign record_drained = encode_empty & stage_empty & outbound_empty;
  assign lost = capture_lost | (stage_overflow & !replay_on) | encode_overflow;

endmodule
