// Replay word unpacker
module wl_port_unpack
  import wl_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,
  input  logic                         scan_en,

  input  logic                         word_valid,
  input  logic [WORD_BITS-1:0]         word,
  output logic                         word_pop,

  input  logic [REPLAY_COUNT_BITS-1:0] buffer_count,
  output logic                         entry_write,
  output logic [STAMP_BITS-1:0]        entry_stamp,
  output logic [PAYLOAD_BITS-1:0]      entry_payload,
  output logic [AUX_BITS-1:0]          entry_aux
);

  localparam int WINDOW_BYTES = 2 * STREAM_BYTES;
  localparam int RECORD_BITS = 8 * RECORD_BYTES;
  localparam int EXTENDED_BITS = 8 * (WINDOW_BYTES + RECORD_BYTES);

  // Decode a record's length from its header fields
  function automatic logic [3:0] record_length(input logic [1:0] delta_size, input logic [1:0] payload_size);
    logic [3:0] length;
    length = 4'd1;
    case (delta_size)
      DELTA_8: length = length + 4'd1;
      DELTA_16: length = length + 4'd2;
      DELTA_32: length = length + 4'd4;
      default: length = length + 4'd0;
    endcase
    case (payload_size)
      PAYLOAD_32: length = length + 4'd4;
      PAYLOAD_64: length = length + 4'd8;
      default: length = length + 4'd0;
    endcase
    return length;
  endfunction

  // Cut a delta to its size, given as a one-hot select
  function automatic logic [31:0] select_delta(input logic [3:0] size, input logic [31:0] bytes);
    return ({32{size[DELTA_8]}} & 32'(bytes[7:0])) |
           ({32{size[DELTA_16]}} & 32'(bytes[15:0])) |
           ({32{size[DELTA_32]}} & bytes);
  endfunction

  // Decode a record's length as a one-hot vector indexed by the length
  function automatic logic [RECORD_BYTES:0] length_select(input logic [1:0] delta_size,
                                                          input logic [1:0] payload_size);
    return (RECORD_BYTES + 1)'(1) << record_length(delta_size, payload_size);
  endfunction

  function automatic logic [3:0] size_select(input logic [1:0] size);
    return 4'(1) << size;
  endfunction

  // Decode the record that would start at a byte
  // Besides its length and kind, each byte keeps whether such a record ends
  // in its own word and whether the record after it starts in the next one.
  typedef struct packed {
    logic                  fits;
    logic                  crosses;
    logic                  event_kind;
    logic                  pad;
    logic                  sync;
    logic [RECORD_BYTES:0] length;
  } byte_info_t;

  function automatic byte_info_t decode_byte(input logic [7:0] header, input logic [3:0] index);
    byte_info_t info;
    logic [4:0] record_end;
    record_end = 5'(index) + 5'(record_length(header[5:4], header[7:6]));
    info.length = length_select(header[5:4], header[7:6]);
    info.sync = (header[3:0] == KIND_SYNC) | (header[3:0] == KIND_SYNC_INVALID);
    info.pad = header[3:0] == KIND_PAD;
    info.event_kind = !header[3];
    info.crosses = record_end >= 5'(STREAM_BYTES);
    info.fits = record_end <= 5'(STREAM_BYTES);
    return info;
  endfunction

  // Hold two words of the stream with their bytes decoded
  // Each byte is decoded once, as its word arrives. The words are loaded on
  // gated clocks, so the step below reaches two clock enables and the first
  // word's input select. The byte position is one-hot, so that every step is
  // an AND-OR select and the loop through the window needs no adder or
  // compare.

  logic [8*STREAM_BYTES-1:0]                    first_bytes;
  logic [8*STREAM_BYTES-1:0]                    second_bytes;
  logic [3:0]                                   first_start;
  logic [3:0]                                   second_start;
  logic                                         first_mark;
  logic                                         second_mark;
  byte_info_t [STREAM_BYTES-1:0]                first_info;
  byte_info_t [STREAM_BYTES-1:0]                second_info;
  logic [1:0]                                   window_valid;
  logic [STREAM_BYTES-1:0]                      position;
  logic                                         synced;

  byte_info_t [STREAM_BYTES-1:0]                word_info;
  logic [8*WINDOW_BYTES-1:0]                    stream;
  logic [EXTENDED_BITS-1:0]                     extended;

  always_comb begin
    for (int j = 0; j < STREAM_BYTES; j++) begin
      word_info[j] = decode_byte(word[8*j+8 +: 8], 4'(j));
    end
  end

  assign stream = {window_valid[1] ? second_bytes : 120'd0, first_bytes};
  assign extended = EXTENDED_BITS'(stream);

  // Take the decoded bytes of the window, the second word's as zero bytes while it is not valid
  // A sync record is taken in the step of a neighbouring record whenever
  // the pair ends inside the valid words: behind the record ahead of it, or
  // else ahead of the event record behind it. A pair that ends on the last
  // byte of the window consumes the second word before that word is ever
  // checked as the first word. Such a pair is therefore only taken when the
  // second word is unmarked and its header shows a record start at the
  // pair's second record, else the first record goes alone.
  localparam byte_info_t ZERO_INFO = decode_byte(8'h00, 4'd0);

  logic [WINDOW_BYTES-1:0][RECORD_BYTES:0] length;
  logic [WINDOW_BYTES-1:0]                 sync_at;
  logic [WINDOW_BYTES-1:0]                 pad_at;
  logic [WINDOW_BYTES-1:0]                 event_at;
  logic [WINDOW_BYTES-1:0]                 ends_inside;
  logic [WINDOW_BYTES-1:0]                 ends_last;
  logic [WINDOW_BYTES-1:0]                 ends_wrapped;
  logic [WINDOW_BYTES-1:0]                 takes_second;
  logic [STREAM_BYTES-1:0]                 fits;
  logic [STREAM_BYTES-1:0]                 crosses;
  logic [STREAM_BYTES-1:0]                 second_agrees;

  always_comb begin
    for (int j = 0; j < STREAM_BYTES; j++) begin
      second_agrees[j] = !second_mark & (second_start == 4'(j + 1));
    end
  end

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      byte_info_t info;
      if (j < STREAM_BYTES) begin
        info = first_info[j % STREAM_BYTES];
        fits[j % STREAM_BYTES] = info.fits;
        crosses[j % STREAM_BYTES] = info.crosses;
        event_at[j] = info.event_kind;
        ends_inside[j] = window_valid[1] | info.fits;
        ends_last[j] = 1'b0;
        ends_wrapped[j] = info.crosses;
        takes_second[j] = info.crosses & !info.fits;
      end else begin
        info = window_valid[1] ? second_info[j % STREAM_BYTES] : ZERO_INFO;
        event_at[j] = info.event_kind & window_valid[1];
        ends_inside[j] = !info.crosses;
        ends_last[j] = info.fits & info.crosses & second_agrees[j % STREAM_BYTES];
        ends_wrapped[j] = 1'b1;
        takes_second[j] = 1'b1;
      end
      length[j] = info.length;
      sync_at[j] = info.sync;
      pad_at[j] = info.pad;
    end
  end

  // Find where a step from each start position in the first word ends
  // The ends are one-hot over the window, for the next position. Whether the
  // step is taken, is a pair, and moves the window comes from the flags of
  // two bytes alone. A pair that ends on the last byte of the window has no
  // end bit. It consumes both words, and the next step starts at byte 0.
  logic [STREAM_BYTES-1:0][WINDOW_BYTES-1:0] first_end;
  logic [STREAM_BYTES-1:0][WINDOW_BYTES-1:0] pair_end;
  logic [STREAM_BYTES-1:0][WINDOW_BYTES-1:0] step_end;
  logic [STREAM_BYTES-1:0]                   step_take;
  logic [STREAM_BYTES-1:0]                   step_pair;
  logic [STREAM_BYTES-1:0]                   step_lead;
  logic [STREAM_BYTES-1:0]                   step_drains;
  logic [STREAM_BYTES-1:0]                   step_wraps;
  logic [STREAM_BYTES-1:0]                   step_straddles;

  always_comb begin
    for (int k = 0; k < STREAM_BYTES; k++) begin
      logic sync_fits;
      logic sync_last;
      logic event_fits;
      logic event_last;
      logic next_wraps;
      logic next_straddles;
      first_end[k] = '0;
      pair_end[k] = '0;
      sync_fits = 1'b0;
      sync_last = 1'b0;
      event_fits = 1'b0;
      event_last = 1'b0;
      next_wraps = 1'b0;
      next_straddles = 1'b0;
      for (int m = 1; m <= RECORD_BYTES; m++) begin
        first_end[k][k + m] = length[k][m];
        sync_fits = sync_fits | (length[k][m] & sync_at[k + m] & (ends_inside[k + m] | ends_last[k + m]));
        sync_last = sync_last | (length[k][m] & sync_at[k + m] & ends_last[k + m]);
        event_fits = event_fits | (length[k][m] & event_at[k + m] & (ends_inside[k + m] | ends_last[k + m]));
        event_last = event_last | (length[k][m] & event_at[k + m] & ends_last[k + m]);
        next_wraps = next_wraps | (length[k][m] & ends_wrapped[k + m]);
        next_straddles = next_straddles | (length[k][m] & takes_second[k + m]);
        for (int n = 1; n <= RECORD_BYTES; n++) begin
          if (k + m + n < WINDOW_BYTES) begin
            pair_end[k][k + m + n] = pair_end[k][k + m + n] | (length[k][m] & length[k + m][n]);
          end
        end
      end
      step_pair[k] = !sync_at[k] & !pad_at[k] & sync_fits;
      step_lead[k] = sync_at[k] & event_fits;
      step_drains[k] = (!sync_at[k] & !pad_at[k] & sync_last) | (sync_at[k] & event_last);
      step_take[k] = pad_at[k] | window_valid[1] | fits[k];
      step_wraps[k] = pad_at[k] | (step_pair[k] | step_lead[k] ? next_wraps : crosses[k]);
      if (step_lead[k]) begin
        step_straddles[k] = next_straddles & !step_drains[k];
      end else begin
        step_straddles[k] = crosses[k] & !fits[k] & !pad_at[k] & !step_drains[k];
      end
      if (pad_at[k]) begin
        step_end[k] = WINDOW_BYTES'(1) << STREAM_BYTES;
      end else if (step_pair[k] | step_lead[k]) begin
        step_end[k] = pair_end[k];
      end else begin
        step_end[k] = first_end[k];
      end
    end
  end

  // Select the step at the current position
  logic                    take;
  logic                    pair;
  logic                    lead;
  logic                    pad;
  logic                    wraps;
  logic                    straddles;
  logic [WINDOW_BYTES-1:0] advance;
  logic [WINDOW_BYTES-1:0] sync_position;
  logic                    room;
  logic                    aligned;
  logic                    proceed;
  logic                    realign;
  logic                    consume;
  logic                    drains;
  logic [STREAM_BYTES-1:0] position_next;

  always_comb begin
    take = 1'b0;
    pair = 1'b0;
    lead = 1'b0;
    pad = 1'b0;
    wraps = 1'b0;
    straddles = 1'b0;
    drains = 1'b0;
    advance = '0;
    sync_position = '0;
    for (int k = 0; k < STREAM_BYTES; k++) begin
      take = take | (position[k] & step_take[k]);
      straddles = straddles | (position[k] & step_straddles[k]);
      drains = drains | (position[k] & step_drains[k]);
      wraps = wraps | (position[k] & step_wraps[k]);
      pair = pair | (position[k] & step_pair[k]);
      lead = lead | (position[k] & step_lead[k]);
      pad = pad | (position[k] & pad_at[k]);
      advance = advance | ({WINDOW_BYTES{position[k]}} & step_end[k]);
      sync_position = sync_position | ({WINDOW_BYTES{position[k]}} & first_end[k]);
    end
  end

  // Step while the first stage is free or its record moves on
  // Both stages hold their records while the replay buffer is full, so the
  // records stepped ahead enter the buffer in the cycle after a group
  // leaves. The condition comes from flops alone, because it heads the step.
  logic u1_valid;
  logic u2_valid;
  logic u1_enters;
  logic u1_moves;
  logic u2_ready;
  logic buffer_free;

  assign buffer_free = buffer_count < REPLAY_COUNT_BITS'(REPLAY_ENTRIES);
  assign u2_ready = !u2_valid | buffer_free;
  assign u1_moves = u1_valid & (u2_ready | !u1_enters);
  assign room = !u1_valid | u2_ready | !u1_enters;

  // Check the header of each word that becomes the first word
  // Its header must show a record start at the end of the record that
  // crossed into it, else at the position. The check comes one cycle later
  // from flops, so that it stays off the step. A word that does not agree,
  // or one marked for words lost ahead of it, cuts the stream: the record
  // that took bytes of it is dropped and the window realigns to its header.
  logic                    check;
  logic                    crossed;
  logic [STREAM_BYTES-1:0] crossed_end;
  logic [STREAM_BYTES-1:0] boundary;
  logic [STREAM_BYTES-1:0] first_offset;
  logic                    cut;

  always_comb begin
    boundary = crossed ? crossed_end : position;
    for (int j = 0; j < STREAM_BYTES; j++) begin
      first_offset[j] = first_start == 4'(j + 1);
    end
  end

  assign cut = check & synced & (first_mark | !(|(boundary & first_offset)));
  assign aligned = synced & !cut;
  assign proceed = aligned & window_valid[0] & take & room;

  // Drop words whose header shows no record start until the stream is found
  assign realign = !aligned & window_valid[0];
  assign consume = (proceed & wraps) | (realign & (first_start == 4'd0));

  // Fold an end in the second word back onto the first
  always_comb begin
    position_next = position;
    if (proceed) begin
      position_next = advance[STREAM_BYTES-1:0] | advance[WINDOW_BYTES-1:STREAM_BYTES] | STREAM_BYTES'(drains);
    end else if (realign && first_start != 4'd0) begin
      position_next = STREAM_BYTES'(1) << (first_start - 4'd1);
    end
  end

  // Shift the window by a word, or by two after a pair that ends on its last byte
  // A step that consumes both words enables the same loads as a shift by one
  // word, and the valid flags say which word is kept. The clock enables then
  // do not wait for the pair decode, and only the first word's input select
  // does.
  logic [1:0] valid_shifted;
  logic       slot_free;
  logic       load;
  logic       first_load;
  logic       second_load;
  logic       first_clk;
  logic       second_clk;
  logic       move_up;

  assign move_up = window_valid[1] & !(aligned & drains);
  assign valid_shifted = consume ? {1'b0, move_up} : window_valid;
  assign slot_free = consume | !(window_valid[0] & window_valid[1]);
  assign word_pop = word_valid & slot_free;
  assign load = word_valid & slot_free;
  assign first_load = (consume & window_valid[1]) | (word_valid & (consume | !window_valid[0]));
  assign second_load = word_valid & (consume ? window_valid[1] : window_valid[0] & !window_valid[1]);

  wl_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  wl_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= 2'b00;
      position <= STREAM_BYTES'(1);
      synced <= 1'b0;
      check <= 1'b0;
      crossed <= 1'b0;
    end else begin
      window_valid <= valid_shifted;
      if (load) begin
        if (!valid_shifted[0]) begin
          window_valid[0] <= 1'b1;
        end else begin
          window_valid[1] <= 1'b1;
        end
      end
      position <= position_next;
      if (realign) begin
        synced <= first_start != 4'd0;
      end
      check <= first_load & (valid_shifted[0] | word_valid);
      crossed <= proceed & !drains & (|sync_position[WINDOW_BYTES-1:STREAM_BYTES]);
    end
  end

  always_ff @(posedge clk) begin
    crossed_end <= sync_position[WINDOW_BYTES-1:STREAM_BYTES];
  end

  // Move the second word up whenever it is valid and kept, else take the new word
  always_ff @(posedge first_clk) begin
    first_bytes <= move_up ? second_bytes : word[WORD_BITS-1:8];
    first_start <= move_up ? second_start : word[3:0];
    first_mark <= move_up ? second_mark : word[7];
    first_info <= move_up ? second_info : word_info;
  end

  always_ff @(posedge second_clk) begin
    second_bytes <= word[WORD_BITS-1:8];
    second_start <= word[3:0];
    second_mark <= word[7];
    second_info <= word_info;
  end

  // Pick the bytes of the step's two records
  // Both are picked with the one-hot positions. A sync record that leads
  // its pair gives the delta, and the record behind it the fields.

  logic [RECORD_BITS-1:0]    first_record;
  logic [RECORD_BITS-1:0]    second_record;
  logic [RECORD_BITS-1:0]    record_bytes;
  logic [7:0]                sync_header;
  logic [31:0]               sync_bytes;

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int k = 0; k < STREAM_BYTES; k++) begin
      first_record = first_record | ({RECORD_BITS{position[k]}} & extended[8*k +: RECORD_BITS]);
    end
    for (int p = 0; p < WINDOW_BYTES; p++) begin
      second_record = second_record | ({RECORD_BITS{sync_position[p]}} & extended[8*p +: RECORD_BITS]);
    end
  end

  assign record_bytes = lead ? second_record : first_record;
  assign sync_header = lead ? first_record[7:0] : second_record[7:0];
  assign sync_bytes = lead ? first_record[39:8] : second_record[39:8];

  // Decode the fields as they are registered
  // The position is a flop, so the field selects sit ahead of the first
  // stage, and the stamp stage behind it starts from registered deltas.
  logic [3:0]              delta_size;
  logic [3:0]              payload_size;
  logic [3:0]              sync_size;
  logic [RECORD_BITS-9:0]  record_body;
  logic [PAYLOAD_BITS-1:0] record_payload;

  assign delta_size = size_select(record_bytes[5:4]);
  assign payload_size = size_select(record_bytes[7:6]);
  assign sync_size = size_select(sync_header[5:4]);
  assign record_body = record_bytes[RECORD_BITS-1:8];

  // Find the payload behind the delta, then cut it to its size
  always_comb begin
    record_payload = ({PAYLOAD_BITS{delta_size[DELTA_8]}} & record_body[8 +: PAYLOAD_BITS]) |
                     ({PAYLOAD_BITS{delta_size[DELTA_16]}} & record_body[16 +: PAYLOAD_BITS]) |
                     ({PAYLOAD_BITS{delta_size[DELTA_32]}} & record_body[32 +: PAYLOAD_BITS]) |
                     ({PAYLOAD_BITS{delta_size[DELTA_NONE]}} & record_body[0 +: PAYLOAD_BITS]);
    record_payload = record_payload & {{32{payload_size[PAYLOAD_64]}},
                                       {32{payload_size[PAYLOAD_64] | payload_size[PAYLOAD_32]}}};
  end

  logic [3:0]              u1_kind;
  logic [31:0]             u1_delta;
  logic [PAYLOAD_BITS-1:0] u1_payload;
  logic [31:0]             u1_sync_delta;
  logic                    u1_pair;
  logic                    u1_lead;
  logic                    u1_straddles;

  always_ff @(posedge clk) begin
    if (clear) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= (u1_valid & !u1_moves) | (proceed & !pad);
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      u1_kind <= record_bytes[3:0];
      u1_delta <= select_delta(delta_size, record_body[31:0]);
      u1_payload <= record_payload;
      u1_sync_delta <= select_delta(sync_size, sync_bytes);
      u1_pair <= pair;
      u1_lead <= lead;
      u1_straddles <= straddles;
    end
  end

  // Rebuild the stamps from the base, start and deltas
  // The paired sync record's delta enters the sum through a carry-save
  // stage, so that the pair costs one full adder level and not a second
  // adder in series. An event behind a leading sync record takes that sum
  // as its own stamp.

  logic [STAMP_BITS-1:0]   previous;
  logic                    known;
  logic                    is_base;
  logic                    is_start;
  logic                    is_event;
  logic                    cut_held;
  logic                    cut_here;
  logic                    dropped;
  logic [STAMP_BITS-1:0]   delta_wide;
  logic [STAMP_BITS-1:0]   sync_wide;
  logic [STAMP_BITS-1:0]   save_sum;
  logic [STAMP_BITS-1:0]   save_majority;
  logic [STAMP_BITS-1:0]   save_carry;
  logic [STAMP_BITS-1:0]   pair_sum;
  logic [STAMP_BITS-1:0]   stamp_first;
  logic [STAMP_BITS-1:0]   stamp_last;

  logic [STAMP_BITS-1:0]   u2_stamp;
  logic [PAYLOAD_BITS-1:0] u2_payload;
  logic [2:0]              u2_channel;
  logic                    u2_marker;

  assign is_base = u1_kind == KIND_BASE;
  assign is_start = u1_kind == KIND_START;
  assign is_event = !u1_kind[3];

  assign delta_wide = STAMP_BITS'(u1_delta);
  assign sync_wide = STAMP_BITS'(u1_sync_delta);
  assign save_sum = previous ^ delta_wide ^ sync_wide;
  assign save_majority = (previous & delta_wide) | (previous & sync_wide) | (delta_wide & sync_wide);
  assign save_carry = {save_majority[STAMP_BITS-2:0], 1'b0};
  assign pair_sum = save_sum + save_carry;

  always_comb begin
    if (is_base) begin
      stamp_first = u1_payload[STAMP_BITS-1:0];
    end else if (is_start) begin
      stamp_first = '0;
    end else if (u1_lead) begin
      stamp_first = pair_sum;
    end else begin
      stamp_first = previous + delta_wide;
    end
    stamp_last = stamp_first;
    if (u1_pair) begin
      if (is_base) begin
        stamp_last = u1_payload[STAMP_BITS-1:0] + sync_wide;
      end else if (is_start) begin
        stamp_last = sync_wide;
      end else begin
        stamp_last = pair_sum;
      end
    end
  end

  // Drop records until a base or start record gives a stamp
  // Pass base and start records on as marker entries, so that the release unit
  // changes its state in stream order. A cut drops the record that took bytes
  // of the cut word, and the stamp after the record ahead of it.
  // A cut that meets a record held in the first stage waits with it, so
  // that the record is kept or dropped, and the stamp given up, as it moves.
  assign u1_enters = (is_event & known) | is_base | is_start;
  assign cut_here = cut | cut_held;
  assign dropped = cut_here & u1_straddles;

  always_ff @(posedge clk) begin
    if (clear) begin
      previous <= '0;
      known <= 1'b0;
      cut_held <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      if (u1_moves) begin
        previous <= stamp_last;
      end
      if ((cut && !u1_valid) || (cut_here && u1_moves)) begin
        known <= 1'b0;
      end else if (u1_moves && (is_base || is_start)) begin
        known <= 1'b1;
      end
      cut_held <= cut_here & u1_valid & !u1_moves;
      u2_valid <= (u2_valid & !buffer_free) | (u1_moves & u1_enters & !dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (u1_valid && u2_ready) begin
      u2_stamp <= stamp_first;
      u2_payload <= u1_payload;
      u2_channel <= u1_kind[2:0];
      u2_marker <= is_base | is_start;
    end
  end

  // Flag same and successor stamps against the last buffered entry

  logic [STAMP_BITS-1:0] last_stamp;
  logic [STAMP_BITS-1:0] last_successor;
  logic                  last_valid;
  logic                  last_marker;
  logic                  same;
  logic                  successor;

  assign same = last_valid & !last_marker & !u2_marker & (u2_stamp == last_stamp);
  assign successor = last_valid & !u2_marker & (u2_stamp == last_successor);

  always_ff @(posedge clk) begin
    if (clear) begin
      last_valid <= 1'b0;
    end else if (entry_write) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      last_stamp <= u2_stamp;
      last_successor <= u2_stamp + STAMP_BITS'(1);
      last_marker <= u2_marker;
    end
  end

  assign entry_write = u2_valid & buffer_free;
  assign entry_stamp = u2_stamp;
  assign entry_payload = u2_payload;
  assign entry_aux = {1'b0, successor, same, u2_marker, u2_channel};

endmodule
