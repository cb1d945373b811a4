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

  // Find the smallest delta field that holds a delta
  function automatic logic [1:0] delta_size_of(input logic [31:8] delta);
    if (delta[31:16] != 16'd0) begin
      return DELTA_32;
    end else if (delta[15:8] != 8'd0) begin
      return DELTA_16;
    end
    return DELTA_8;
  endfunction

  // Format one record into header, delta and payload bytes
  function automatic record_t format_record(
    input logic [3:0]              kind,
    input logic                    has_delta,
    input logic [1:0]              delta_field,
    input logic [31:0]             delta,
    input logic [1:0]              payload_size,
    input logic [PAYLOAD_BITS-1:0] payload
  );
    record_t    record;
    logic [1:0] delta_size;
    logic [2:0] delta_length;
    logic [3:0] payload_length;
    delta_size = has_delta ? delta_field : DELTA_NONE;
    case (delta_size)
      DELTA_32: delta_length = 3'd4;
      DELTA_16: delta_length = 3'd2;
      DELTA_8: delta_length = 3'd1;
      default: delta_length = 3'd0;
    endcase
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
  logic                     pick_first_sync;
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

  // Load the pick registers on any waiting record, not on the pick itself
  // Whenever the stage advances, the old pick is taken or invalid, so a load
  // without a pick changes nothing that is read. This keeps the clock gate's
  // enable off the compare tree, which the gate sees a tree level early.
  assign pick_load = advance & ((|source_valid) | sync_head_valid);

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

  // Decide the order of the pair here, where its terms are at hand
  always_ff @(posedge pick_clk) begin
    pick_first_sync <= sync_go & (sync_first | !(|win));
    pick_kind <= select_kind;
    pick_has_delta <= select_has_delta;
    pick_payload_size <= select_payload_size;
    pick_stamp <= select_stamp[31:0];
    pick_payload <= select_payload;
    pick_sync_stamp <= sync_stamp[sync_read];
    pick_timebase <= sync_value[sync_read];
    pick_timebase_valid <= sync_value_valid[sync_read];
  end

  // Form the deltas of both orders of the pair
  // The four differences start from registers, and the order only selects
  // among them, written as AND-OR so that synthesis keeps the subtractions
  // apart.

  logic [31:0] previous_stamp;
  logic        first_is_sync;
  logic        second_present;
  logic [31:0] first_stamp;
  logic [31:0] second_stamp;
  logic [31:0] event_after_previous;
  logic [31:0] event_after_sync;
  logic [31:0] sync_after_previous;
  logic [31:0] sync_after_event;
  logic [31:0] event_delta;
  logic [31:0] sync_delta;

  assign first_is_sync = pick_first_sync;
  assign second_present = pick_sync & pick_valid;
  assign first_stamp = first_is_sync ? pick_sync_stamp : pick_stamp;
  assign second_stamp = first_is_sync ? pick_stamp : pick_sync_stamp;

  assign event_after_previous = pick_stamp - previous_stamp;
  assign event_after_sync = pick_stamp - pick_sync_stamp;
  assign sync_after_previous = pick_sync_stamp - previous_stamp;
  assign sync_after_event = pick_sync_stamp - pick_stamp;
  assign event_delta = ({32{first_is_sync}} & event_after_sync) |
                       ({32{!first_is_sync}} & event_after_previous);
  assign sync_delta = ({32{first_is_sync}} & sync_after_previous) |
                      ({32{!first_is_sync}} & sync_after_event);

  // Register the deltas ahead of the record format
  // The subtraction and the byte layout do not fit one port cycle together,
  // so the deltas take a stage of their own.

  logic                     delta_valid;
  logic                     delta_event;
  logic                     delta_sync;
  logic                     delta_first_is_sync;
  logic [3:0]               delta_kind;
  logic                     delta_has_delta;
  logic [1:0]               delta_payload_size;
  logic [PAYLOAD_BITS-1:0]  delta_payload;
  logic [31:0]              delta_event_value;
  logic [31:0]              delta_sync_value;
  logic [1:0]               delta_event_size;
  logic [1:0]               delta_sync_size;
  logic [TIMEBASE_BITS-1:0] delta_timebase;
  logic                     delta_timebase_valid;
  logic                     delta_clk;
  logic                     delta_load;

  assign delta_load = advance & (pick_valid | pick_sync);

  wl_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      delta_valid <= 1'b0;
    end else if (advance) begin
      delta_valid <= pick_valid | pick_sync;
    end
  end

  always_ff @(posedge delta_clk) begin
    delta_event <= pick_valid;
    delta_sync <= pick_sync;
    delta_first_is_sync <= first_is_sync;
    delta_kind <= pick_kind;
    delta_has_delta <= pick_has_delta;
    delta_payload_size <= pick_payload_size;
    delta_payload <= pick_payload;
    delta_event_value <= event_delta;
    delta_sync_value <= sync_delta;
    delta_event_size <= delta_size_of(event_delta[31:8]);
    delta_sync_size <= delta_size_of(sync_delta[31:8]);
    delta_timebase <= pick_timebase;
    delta_timebase_valid <= pick_timebase_valid;
  end

  // Keep the stream's last stamp, the base stamp or zero after a start record
  // The register has its own gated clock, which also runs for the clear, so
  // the stall reaches one clock enable instead of every bit.
  logic previous_clk;

  wl_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (delta_load | clear),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (clear) begin
      previous_stamp <= '0;
    end else begin
      previous_stamp <= second_present ? second_stamp : first_stamp;
    end
  end

  // Format the record bytes and place the second record behind the first

  localparam int PAIR_BYTES = 2 * RECORD_BYTES;
  localparam int PAIR_BITS = 8 * PAIR_BYTES;

  logic [3:0]           sync_kind;
  record_t              event_record;
  record_t              sync_record;
  record_t              first_record;
  record_t              second_record;
  logic [PAIR_BITS-1:0] pair_bytes;
  logic [4:0]           pair_length;

  assign sync_kind = delta_timebase_valid ? KIND_SYNC : KIND_SYNC_INVALID;

  always_comb begin
    event_record = format_record(delta_kind, delta_has_delta, delta_event_size, delta_event_value,
                                 delta_payload_size, delta_payload);
    sync_record = format_record(sync_kind, 1'b1, delta_sync_size, delta_sync_value, PAYLOAD_64,
                                delta_timebase);
    first_record = delta_first_is_sync ? sync_record : event_record;
    second_record = '0;
    if (delta_event && delta_sync) begin
      second_record = delta_first_is_sync ? event_record : sync_record;
    end
    pair_bytes = PAIR_BITS'(first_record.bytes) |
                 (PAIR_BITS'(second_record.bytes) << (8 * int'(first_record.length)));
    pair_length = 5'(first_record.length) + 5'(second_record.length);
  end

  logic                 pack_valid;
  logic [PAIR_BITS-1:0] pack_bytes;
  logic [3:0]           pack_first_length;
  logic [4:0]           pack_length;
  logic                 pack_second;
  logic                 format_clk;
  logic                 format_load;

  assign format_load = advance & delta_valid;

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
      pack_valid <= delta_valid;
    end
  end

  always_ff @(posedge format_clk) begin
    pack_bytes <= pair_bytes;
    pack_first_length <= first_record.length;
    pack_length <= pair_length;
    pack_second <= delta_event & delta_sync;
  end

  // Pack the record bytes

  localparam int MERGE_BITS = PACK_BITS + WORD_STREAM_BITS;

  logic [PACK_BITS-1:0]  pack;
  logic [5:0]            fill;
  logic [2:0][3:0]       first_offset;
  logic [3:0]            idle;
  logic                  emit;
  logic [6:0]            fill_sum;
  logic                  pack_accept;
  logic [5:0]            base_position;
  logic [5:0]            second_start;
  logic                  drained;
  logic                  pad;
  logic [MERGE_BITS-1:0] placed;
  logic [MERGE_BITS-1:0] merged;
  logic [PACK_BITS-1:0]  pack_next;
  logic [5:0]            fill_next;
  logic [3:0][3:0]       offset_placed;
  logic [2:0][3:0]       offset_next;

  // Find the word and header offset of a byte position
  function automatic logic [1:0] word_index(input logic [5:0] position);
    if (position < 6'd15) begin
      return 2'd0;
    end else if (position < 6'd30) begin
      return 2'd1;
    end else if (position < 6'd45) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [3:0] word_offset(input logic [5:0] position);
    return position[3:0] - 4'(15 * int'(word_index(position))) + 4'd1;
  endfunction

  // Accept the pair when it fits behind the bytes left after this cycle's word
  // The sum starts from registers, so the stall reaches the pick early.
  assign emit = (fill >= 6'(STREAM_BYTES)) & word_space;
  assign fill_sum = 7'(fill) + 7'(pack_length);
  assign pack_accept = pack_valid & ((emit & (fill_sum <= 7'(PACK_BYTES + STREAM_BYTES))) |
                                     (!emit & (fill_sum <= 7'(PACK_BYTES))));
  assign advance = !pack_valid | pack_accept;

  assign base_position = emit ? fill - 6'(STREAM_BYTES) : fill;
  assign second_start = fill + 6'(pack_first_length);

  assign drained = !(|source_valid) & !(|sync_valid) & !pick_valid & !pick_sync & !delta_valid & !pack_valid;
  assign pad = !pack_valid & (fill != 6'd0) & (fill < 6'(STREAM_BYTES)) &
               ((idle >= 4'(PAD_IDLE_CYCLES - 1)) | (!record_on & drained));

  // Place new bytes at the fill, then drop the emitted word
  // Shifting by the fill register keeps the late emit and accept to the last
  // selects.
  always_comb begin
    placed = ({MERGE_BITS{pack_accept}} & (MERGE_BITS'(pack_bytes) << (8 * int'(fill)))) |
             ({MERGE_BITS{pad}} & (MERGE_BITS'(PAD_RECORD) << (8 * int'(fill))));
    merged = MERGE_BITS'(pack) | placed;
    pack_next = emit ? PACK_BITS'(merged >> WORD_STREAM_BITS) : PACK_BITS'(merged);
  end

  // Note the first record start of each word before the word shift
  // Both starts are then counted from the fill register. The second one can
  // reach a fourth word, which the shift brings into the packer.
  always_comb begin
    fill_next = base_position;
    offset_placed = {4'd0, first_offset};
    if (pack_accept) begin
      fill_next = base_position + 6'(pack_length);
      if (offset_placed[word_index(fill)] == 4'd0) begin
        offset_placed[word_index(fill)] = word_offset(fill);
      end
      if (pack_second && offset_placed[word_index(second_start)] == 4'd0) begin
        offset_placed[word_index(second_start)] = word_offset(second_start);
      end
    end else if (pad) begin
      fill_next = 6'(STREAM_BYTES);
      if (offset_placed[0] == 4'd0) begin
        offset_placed[0] = fill[3:0] + 4'd1;
      end
    end
    offset_next = emit ? offset_placed[3:1] : offset_placed[2:0];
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
