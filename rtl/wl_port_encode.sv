// Record encoder and word packer
module wl_port_encode
  import wl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic                                  scan_en,
  input  logic                                  record_on,
  input  logic [2:0]                            port_id,

  input  logic [CHANNELS-1:0]                   head_valid,
  input  logic [CHANNELS-1:0][STAMP_BITS-1:0]   head_stamp,
  input  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] head_payload,
  input  logic [CHANNELS-1:0][AUX_BITS-1:0]     head_aux,
  output logic [CHANNELS-1:0]                   pop,

  input  logic [TAG_BITS-1:0]                   tag,
  input  logic [STAMP_BITS-1:0]                 count,
  input  logic                                  origin,
  input  logic                                  base_request,
  input  logic                                  start_request,
  input  logic                                  sync_request,
  input  logic [TIMEBASE_BITS-1:0]              sync_timebase,
  input  logic                                  sync_timebase_valid,

  input  logic                                  word_space,
  output logic                                  word_write,
  output logic [WORD_BITS-1:0]                  word,
  output logic [1:0]                            whole_words,
  output logic                                  empty,
  output logic                                  overflow
);

  localparam int SOURCES = CHANNELS + 2;
  localparam int SOURCE_BASE = 0;
  localparam int SOURCE_START = 1;
  localparam int RECORD_BITS = 8 * RECORD_BYTES;
  localparam int PACK_BITS = 8 * PACK_BYTES;
  localparam int WORD_STREAM_BITS = 8 * STREAM_BYTES;

  typedef struct packed {
    logic [3:0]             length;
    logic [RECORD_BITS-1:0] bytes;
  } record_t;

  // Compare two tags within the tag window
  function automatic logic older(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return difference[TAG_BITS-1];
  endfunction

  // Format one record into header, delta and payload bytes
  function automatic record_t format_record(
    input logic [3:0]              kind,
    input logic                    has_delta,
    input logic [31:0]             delta,
    input logic [1:0]              payload_size,
    input logic [PAYLOAD_BITS-1:0] payload
  );
    record_t    record;
    logic [1:0] delta_size;
    logic [2:0] delta_length;
    logic [3:0] payload_length;
    if (!has_delta) begin
      delta_size = DELTA_NONE;
      delta_length = 3'd0;
    end else if (delta[31:16] != 16'd0) begin
      delta_size = DELTA_32;
      delta_length = 3'd4;
    end else if (delta[15:8] != 8'd0) begin
      delta_size = DELTA_16;
      delta_length = 3'd2;
    end else begin
      delta_size = DELTA_8;
      delta_length = 3'd1;
    end
    case (payload_size)
      PAYLOAD_64: payload_length = 4'd8;
      PAYLOAD_32: payload_length = 4'd4;
      default: payload_length = 4'd0;
    endcase
    record.bytes = '0;
    record.bytes[7:0] = {payload_size, delta_size, kind};
    case (delta_length)
      3'd1: record.bytes[15:8] = delta[7:0];
      3'd2: record.bytes[23:8] = delta[15:0];
      3'd4: record.bytes[39:8] = delta;
      default: record.bytes[15:8] = 8'd0;
    endcase
    record.bytes = record.bytes | (RECORD_BITS'(payload) << (8 * (int'(delta_length) + 1)));
    record.length = 4'd1 + 4'(delta_length) + payload_length;
    return record;
  endfunction

  // Hold the base, start and sync sources

  logic                   base_valid;
  logic [TAG_BITS-1:0]    base_tag;
  logic [STAMP_BITS-1:0]  base_stamp;
  logic                   base_no_origin;
  logic                   start_valid;
  logic [TAG_BITS-1:0]    start_tag;

  logic [1:0]                    sync_valid;
  logic                          sync_read;
  logic                          sync_write;
  logic [1:0][TAG_BITS-1:0]      sync_tag;
  logic [1:0][31:0]              sync_stamp;
  logic [1:0][TIMEBASE_BITS-1:0] sync_value;
  logic [1:0]                    sync_value_valid;

  logic advance;
  logic base_pop;
  logic start_pop;
  logic sync_pop;

  always_ff @(posedge clk) begin
    if (clear) begin
      base_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      if (base_request) begin
        base_valid <= 1'b1;
      end else if (base_pop) begin
        base_valid <= 1'b0;
      end
      if (start_request) begin
        start_valid <= 1'b1;
      end else if (start_pop) begin
        start_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_request && (!base_valid || base_pop)) begin
      base_tag <= tag;
      base_stamp <= count;
      base_no_origin <= !origin;
    end
    if (start_request && (!start_valid || start_pop)) begin
      start_tag <= tag;
    end
  end

  // Report a request that finds its source occupied
  assign overflow = (base_request & base_valid & !base_pop) | (start_request & start_valid & !start_pop);

  // Queue up to two sync records
  // A sync record that falls due while both wait is not written.
  always_ff @(posedge clk) begin
    if (clear) begin
      sync_valid <= 2'b00;
      sync_read <= 1'b0;
      sync_write <= 1'b0;
    end else begin
      if (sync_pop) begin
        sync_valid[sync_read] <= 1'b0;
        sync_read <= !sync_read;
      end
      if (sync_request && !sync_valid[sync_write]) begin
        sync_valid[sync_write] <= 1'b1;
        sync_write <= !sync_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sync_request && !sync_valid[sync_write]) begin
      sync_tag[sync_write] <= tag;
      sync_stamp[sync_write] <= count[31:0];
      sync_value[sync_write] <= sync_timebase;
      sync_value_valid[sync_write] <= sync_timebase_valid;
    end
  end

  // Pick the oldest record, ties by source index

  logic [SOURCES-1:0]               source_valid;
  logic [SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [SOURCES-1:0]               win;
  logic                             sync_head_valid;
  logic [TAG_BITS-1:0]              sync_head_tag;
  logic                             sync_go;
  logic                             sync_first;

  assign source_valid = {head_valid, start_valid, base_valid};
  assign source_tag[SOURCE_BASE] = base_tag;
  assign source_tag[SOURCE_START] = start_tag;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_source
    assign source_tag[c + 2] = head_aux[c][TAG_BITS-1:0];
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      win[i] = source_valid[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          win[i] = win[i] & (!source_valid[j] | older(source_tag[i], source_tag[j]));
        end
        if (j > i) begin
          win[i] = win[i] & (!source_valid[j] | !older(source_tag[j], source_tag[i]));
        end
      end
    end
  end

  assign sync_head_valid = sync_valid[sync_read];
  assign sync_head_tag = sync_tag[sync_read];

  // Take the sync record with the pick when every other waiting record is newer
  // The pick itself must be newer or of the sync's own cycle. An older pick
  // can hide a record of the sync's cycle behind it in the same queue, and
  // that record must leave first.
  always_comb begin
    sync_go = sync_head_valid;
    sync_first = 1'b0;
    for (int j = 0; j < SOURCES; j++) begin
      sync_go = sync_go & (!source_valid[j] | older(sync_head_tag, source_tag[j]) |
                           (win[j] & (source_tag[j] == sync_head_tag)));
      sync_first = sync_first | (win[j] & older(sync_head_tag, source_tag[j]));
    end
  end

  assign pop = win[SOURCES-1:2] & {CHANNELS{advance}};
  assign base_pop = win[SOURCE_BASE] & advance;
  assign start_pop = win[SOURCE_START] & advance;
  assign sync_pop = sync_go & advance;

  // Select the picked record's fields
  logic [3:0]              select_kind;
  logic                    select_has_delta;
  logic [1:0]              select_payload_size;
  logic [STAMP_BITS-1:0]   select_stamp;
  logic [PAYLOAD_BITS-1:0] select_payload;

  always_comb begin
    select_kind = 4'd0;
    select_stamp = '0;
    select_payload = '0;
    select_has_delta = !(win[SOURCE_BASE] | win[SOURCE_START]);
    select_payload_size = PAYLOAD_NONE;
    if (win[SOURCE_BASE]) begin
      select_kind = KIND_BASE;
      select_stamp = base_stamp;
      select_payload = {base_no_origin, 15'd0, base_stamp};
      select_payload_size = PAYLOAD_64;
    end
    if (win[SOURCE_START]) begin
      select_kind = KIND_START;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      select_stamp = select_stamp | ({STAMP_BITS{win[c + 2]}} & head_stamp[c]);
      select_payload = select_payload | ({PAYLOAD_BITS{win[c + 2]}} & head_payload[c]);
      if (win[c + 2]) begin
        select_kind = 4'(c);
        select_payload_size = (c < FIFO_CHANNELS) ? PAYLOAD_64 : PAYLOAD_32;
      end
    end
  end

  // Register the picked records

  logic                     pick_valid;
  logic                     pick_sync;
  logic                     pick_sync_first;
  logic [3:0]               pick_kind;
  logic                     pick_has_delta;
  logic [1:0]               pick_payload_size;
  logic [31:0]              pick_stamp;
  logic [PAYLOAD_BITS-1:0]  pick_payload;
  logic [31:0]              pick_sync_stamp;
  logic [TIMEBASE_BITS-1:0] pick_timebase;
  logic                     pick_timebase_valid;
  logic                     pick_clk;
  logic                     pick_load;

  assign pick_load = advance & ((|win) | sync_go);

  wl_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      pick_valid <= 1'b0;
      pick_sync <= 1'b0;
    end else if (advance) begin
      pick_valid <= |win;
      pick_sync <= sync_go;
    end
  end

  always_ff @(posedge pick_clk) begin
    pick_sync_first <= sync_first;
    pick_kind <= select_kind;
    pick_has_delta <= select_has_delta;
    pick_payload_size <= select_payload_size;
    pick_stamp <= select_stamp[31:0];
    pick_payload <= select_payload;
    pick_sync_stamp <= sync_stamp[sync_read];
    pick_timebase <= sync_value[sync_read];
    pick_timebase_valid <= sync_value_valid[sync_read];
  end

  // Form the deltas and record bytes

  logic [31:0] previous_stamp;
  logic        first_is_sync;
  logic        second_present;
  logic [31:0] first_stamp;
  logic [31:0] second_stamp;
  logic [31:0] first_delta;
  logic [31:0] second_delta;
  logic [3:0]  sync_kind;
  record_t     event_record;
  record_t     sync_record;
  record_t     first_record;
  record_t     second_record;

  assign first_is_sync = pick_sync & (pick_sync_first | !pick_valid);
  assign second_present = pick_sync & pick_valid;
  assign first_stamp = first_is_sync ? pick_sync_stamp : pick_stamp;
  assign second_stamp = first_is_sync ? pick_stamp : pick_sync_stamp;
  assign first_delta = first_stamp - previous_stamp;
  assign second_delta = second_stamp - first_stamp;
  assign sync_kind = pick_timebase_valid ? KIND_SYNC : KIND_SYNC_INVALID;

  always_comb begin
    event_record = format_record(pick_kind, pick_has_delta, first_is_sync ? second_delta : first_delta,
                                 pick_payload_size, pick_payload);
    sync_record = format_record(sync_kind, 1'b1, first_is_sync ? first_delta : second_delta,
                                PAYLOAD_64, pick_timebase);
    first_record = first_is_sync ? sync_record : event_record;
    second_record = '0;
    if (second_present) begin
      second_record = first_is_sync ? event_record : sync_record;
    end
  end

  // Keep the stream's last stamp, the base stamp or zero after a start record
  always_ff @(posedge clk) begin
    if (clear) begin
      previous_stamp <= '0;
    end else if (advance && (pick_valid || pick_sync)) begin
      previous_stamp <= second_present ? second_stamp : first_stamp;
    end
  end

  logic    pack_valid;
  record_t pack_first;
  record_t pack_second;
  logic    format_clk;
  logic    format_load;

  assign format_load = advance & (pick_valid | pick_sync);

  wl_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_load),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      pack_valid <= 1'b0;
    end else if (advance) begin
      pack_valid <= pick_valid | pick_sync;
    end
  end

  always_ff @(posedge format_clk) begin
    pack_first <= first_record;
    pack_second <= second_record;
  end

  // Pack the record bytes

  logic [PACK_BITS-1:0] pack;
  logic [5:0]           fill;
  logic [2:0][3:0]      first_offset;
  logic [3:0]           idle;
  logic                 emit;
  logic [5:0]           base_position;
  logic [5:0]           second_position;
  logic [6:0]           need;
  logic                 pack_accept;
  logic                 drained;
  logic                 pad;
  logic [PACK_BITS-1:0] pack_shifted;
  logic [PACK_BITS-1:0] pack_next;
  logic [5:0]           fill_next;
  logic [2:0][3:0]      offset_next;

  // Find the word and header offset of a byte position
  function automatic logic [1:0] word_index(input logic [5:0] position);
    if (position < 6'd15) begin
      return 2'd0;
    end else if (position < 6'd30) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [3:0] word_offset(input logic [5:0] position);
    return position[3:0] - 4'(15 * int'(word_index(position))) + 4'd1;
  endfunction

  assign emit = (fill >= 6'(STREAM_BYTES)) & word_space;
  assign base_position = emit ? fill - 6'(STREAM_BYTES) : fill;
  assign second_position = base_position + 6'(pack_first.length);
  assign need = 7'(base_position) + 7'(pack_first.length) + 7'(pack_second.length);
  assign pack_accept = pack_valid & (need <= 7'(PACK_BYTES));
  assign advance = !pack_valid | pack_accept;

  assign drained = !(|source_valid) & !(|sync_valid) & !pick_valid & !pick_sync & !pack_valid;
  assign pad = !pack_valid & (fill != 6'd0) & (fill < 6'(STREAM_BYTES)) &
               ((idle >= 4'(PAD_IDLE_CYCLES - 1)) | (!record_on & drained));

  always_comb begin
    pack_shifted = emit ? (pack >> WORD_STREAM_BITS) : pack;
    offset_next = first_offset;
    if (emit) begin
      offset_next = {4'd0, first_offset[2], first_offset[1]};
    end
    pack_next = pack_shifted;
    fill_next = base_position;
    if (pack_accept) begin
      pack_next = pack_shifted |
                  (PACK_BITS'(pack_first.bytes) << (8 * int'(base_position))) |
                  (PACK_BITS'(pack_second.bytes) << (8 * int'(second_position)));
      fill_next = need[5:0];
      if (offset_next[word_index(base_position)] == 4'd0) begin
        offset_next[word_index(base_position)] = word_offset(base_position);
      end
      if (pack_second.length != 4'd0 && offset_next[word_index(second_position)] == 4'd0) begin
        offset_next[word_index(second_position)] = word_offset(second_position);
      end
    end else if (pad) begin
      pack_next = pack | (PACK_BITS'(PAD_RECORD) << (8 * int'(fill)));
      fill_next = 6'(STREAM_BYTES);
      if (offset_next[0] == 4'd0) begin
        offset_next[0] = fill[3:0] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pack <= '0;
      fill <= 6'd0;
      first_offset <= '0;
      idle <= 4'd0;
    end else begin
      pack <= pack_next;
      fill <= fill_next;
      first_offset <= offset_next;
      if (pack_accept) begin
        idle <= 4'd0;
      end else if (idle != 4'(PAD_IDLE_CYCLES)) begin
        idle <= idle + 4'd1;
      end
    end
  end

  // Drive the outbound word

  assign word_write = emit;
  assign word = {pack[WORD_STREAM_BITS-1:0], 1'b0, port_id, first_offset[0]};
  assign whole_words = (fill >= 6'(2 * STREAM_BYTES)) ? 2'd2 : (fill >= 6'(STREAM_BYTES)) ? 2'd1 : 2'd0;
  assign empty = drained & (fill == 6'd0);

endmodule
