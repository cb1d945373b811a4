// Replay word unpacker
module wl_port_unpack
  import wl_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,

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

  function automatic logic [31:0] record_delta(input logic [1:0] delta_size, input logic [31:0] bytes);
    case (delta_size)
      DELTA_8: return 32'(bytes[7:0]);
      DELTA_16: return 32'(bytes[15:0]);
      DELTA_32: return bytes;
      default: return 32'd0;
    endcase
  endfunction

  // Hold two words of the stream

  logic [1:0][WORD_BITS-1:0]  window;
  logic [1:0]                 window_valid;
  logic [STREAM_BYTES-1:0]    position;
  logic [3:0]                 position_index;
  logic                       synced;

  logic [8*WINDOW_BYTES-1:0]  stream;
  logic [EXTENDED_BITS-1:0]   extended;
  logic [5:0]                 available;

  assign stream = {window_valid[1] ? window[1][WORD_BITS-1:8] : 120'd0, window[0][WORD_BITS-1:8]};
  assign extended = EXTENDED_BITS'(stream);
  assign available = window_valid[1] ? 6'(WINDOW_BYTES) : 6'(STREAM_BYTES);

  // Decode the record that would start at each byte position
  logic [WINDOW_BYTES-1:0][3:0] length;
  logic [WINDOW_BYTES-1:0]      sync_at;
  logic [WINDOW_BYTES-1:0]      pad_at;

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      length[j] = record_length(stream[8*j+4 +: 2], stream[8*j+6 +: 2]);
      sync_at[j] = (stream[8*j +: 4] == KIND_SYNC) | (stream[8*j +: 4] == KIND_SYNC_INVALID);
      pad_at[j] = stream[8*j +: 4] == KIND_PAD;
    end
  end

  // Find where a step from each start position in the first word ends
  logic [STREAM_BYTES-1:0][4:0] first_end;
  logic [STREAM_BYTES-1:0][4:0] step_end;
  logic [STREAM_BYTES-1:0]      step_take;
  logic [STREAM_BYTES-1:0]      step_pair;

  always_comb begin
    for (int k = 0; k < STREAM_BYTES; k++) begin
      logic       next_sync;
      logic [3:0] next_length;
      logic [5:0] pair_end;
      next_sync = 1'b0;
      next_length = 4'd0;
      for (int m = 1; m <= RECORD_BYTES; m++) begin
        if (length[k] == 4'(m) && k + m < WINDOW_BYTES) begin
          next_sync = sync_at[k + m];
          next_length = length[k + m];
        end
      end
      first_end[k] = 5'(k) + 5'(length[k]);
      pair_end = 6'(first_end[k]) + 6'(next_length);
      step_pair[k] = !sync_at[k] & !pad_at[k] & next_sync &
                     (pair_end < 6'(WINDOW_BYTES)) & (pair_end <= available);
      step_take[k] = pad_at[k] | (6'(first_end[k]) <= available);
      if (pad_at[k]) begin
        step_end[k] = 5'(STREAM_BYTES);
      end else if (step_pair[k]) begin
        step_end[k] = pair_end[4:0];
      end else begin
        step_end[k] = first_end[k];
      end
    end
  end

  // Select the step at the current position
  logic       take;
  logic       pair;
  logic       pad;
  logic [4:0] advance;
  logic [4:0] sync_position;
  logic       room;
  logic       proceed;
  logic       realign;
  logic       consume;
  logic [4:0] position_next;

  always_comb begin
    take = 1'b0;
    pair = 1'b0;
    pad = 1'b0;
    advance = '0;
    sync_position = '0;
    for (int k = 0; k < STREAM_BYTES; k++) begin
      take = take | (position[k] & step_take[k]);
      pair = pair | (position[k] & step_pair[k]);
      pad = pad | (position[k] & pad_at[k]);
      advance = advance | ({5{position[k]}} & step_end[k]);
      sync_position = sync_position | ({5{position[k]}} & first_end[k]);
    end
  end

  logic u1_valid;
  logic u2_valid;
  logic u3_valid;

  assign room = (32'(buffer_count) + 32'(u1_valid) + 32'(u2_valid) + 32'(u3_valid)) < REPLAY_ENTRIES;
  assign proceed = synced & window_valid[0] & take & room;

  // Drop words whose header shows no record start until the stream is found
  assign realign = !synced & window_valid[0];
  assign consume = (proceed & (advance >= 5'(STREAM_BYTES))) | (realign & (window[0][3:0] == 4'd0));

  always_comb begin
    position_next = 5'(position_index);
    if (proceed) begin
      position_next = (advance >= 5'(STREAM_BYTES)) ? advance - 5'(STREAM_BYTES) : advance;
    end else if (realign && window[0][3:0] != 4'd0) begin
      position_next = 5'(window[0][3:0] - 4'd1);
    end
  end

  // Shift the window by a word and load the next one behind it
  logic [1:0][WORD_BITS-1:0] window_shifted;
  logic [1:0]                valid_shifted;
  logic                      filler;
  logic                      slot_free;

  assign window_shifted = consume ? {window[1], window[1]} : window;
  assign valid_shifted = consume ? {1'b0, window_valid[1]} : window_valid;
  assign filler = word[7];
  assign slot_free = !valid_shifted[0] | !valid_shifted[1];
  assign word_pop = word_valid & (filler | slot_free);

  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= 2'b00;
      position <= STREAM_BYTES'(1);
      position_index <= 4'd0;
      synced <= 1'b0;
    end else begin
      window_valid <= valid_shifted;
      if (word_valid && !filler && slot_free) begin
        if (!valid_shifted[0]) begin
          window_valid[0] <= 1'b1;
        end else begin
          window_valid[1] <= 1'b1;
        end
      end
      position <= STREAM_BYTES'(1) << position_next;
      position_index <= position_next[3:0];
      if (realign && window[0][3:0] != 4'd0) begin
        synced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_shifted;
    if (word_valid && !filler && slot_free) begin
      if (!valid_shifted[0]) begin
        window[0] <= word;
      end else begin
        window[1] <= word;
      end
    end
  end

  // Register the record bytes and the paired sync record's delta

  logic [RECORD_BITS-1:0]    u1_record;
  logic [1:0]                u1_sync_size;
  logic [31:0]               u1_sync_delta;
  logic                      u1_pair;

  always_ff @(posedge clk) begin
    if (clear) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= proceed & !pad;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed) begin
      u1_record <= RECORD_BITS'(extended >> (8 * int'(position_index)));
      u1_sync_size <= 2'(extended >> (8 * int'(sync_position) + 4));
      u1_sync_delta <= 32'(extended >> (8 * int'(sync_position) + 8));
      u1_pair <= pair;
    end
  end

  // Decode the fields

  logic [3:0]              record_kind;
  logic [31:0]             record_delta1;
  logic [PAYLOAD_BITS-1:0] record_payload;
  logic [31:0]             record_delta2;

  logic [3:0]              u2_kind;
  logic [31:0]             u2_delta;
  logic [PAYLOAD_BITS-1:0] u2_payload;
  logic                    u2_pair;
  logic [31:0]             u2_sync_delta;
  logic [32:0]             u2_delta_sum;
  logic [STAMP_BITS-1:0]   u2_base_next;

  assign record_kind = u1_record[3:0];
  assign record_delta1 = record_delta(u1_record[5:4], u1_record[39:8]);
  assign record_delta2 = record_delta(u1_sync_size, u1_sync_delta);

  always_comb begin
    case (u1_record[5:4])
      DELTA_8: record_payload = u1_record[16 +: PAYLOAD_BITS];
      DELTA_16: record_payload = u1_record[24 +: PAYLOAD_BITS];
      DELTA_32: record_payload = u1_record[40 +: PAYLOAD_BITS];
      default: record_payload = u1_record[8 +: PAYLOAD_BITS];
    endcase
    case (u1_record[7:6])
      PAYLOAD_64: record_payload = record_payload;
      PAYLOAD_32: record_payload = record_payload & PAYLOAD_BITS'(32'hFFFF_FFFF);
      default: record_payload = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (u1_valid) begin
      u2_kind <= record_kind;
      u2_delta <= record_delta1;
      u2_payload <= record_payload;
      u2_pair <= u1_pair;
      u2_sync_delta <= record_delta2;
      u2_delta_sum <= 33'(record_delta1) + 33'(record_delta2);
      u2_base_next <= record_payload[STAMP_BITS-1:0] + STAMP_BITS'(record_delta2);
    end
  end

  // Rebuild the stamps from the base, start and deltas

  logic [STAMP_BITS-1:0]   previous;
  logic                    known;
  logic                    is_base;
  logic                    is_start;
  logic                    is_event;
  logic [STAMP_BITS-1:0]   stamp_first;
  logic [STAMP_BITS-1:0]   stamp_last;

  logic [STAMP_BITS-1:0]   u3_stamp;
  logic [PAYLOAD_BITS-1:0] u3_payload;
  logic [2:0]              u3_channel;
  logic                    u3_marker;

  assign is_base = u2_kind == KIND_BASE;
  assign is_start = u2_kind == KIND_START;
  assign is_event = !u2_kind[3];

  always_comb begin
    if (is_base) begin
      stamp_first = u2_payload[STAMP_BITS-1:0];
    end else if (is_start) begin
      stamp_first = '0;
    end else begin
      stamp_first = previous + STAMP_BITS'(u2_delta);
    end
    stamp_last = stamp_first;
    if (u2_pair) begin
      if (is_base) begin
        stamp_last = u2_base_next;
      end else if (is_start) begin
        stamp_last = STAMP_BITS'(u2_sync_delta);
      end else begin
        stamp_last = previous + STAMP_BITS'(u2_delta_sum);
      end
    end
  end

  // Drop records until a base or start record gives a stamp
  // Pass base and start records on as marker entries, so that the release unit
  // changes its state in stream order.
  always_ff @(posedge clk) begin
    if (clear) begin
      previous <= '0;
      known <= 1'b0;
      u3_valid <= 1'b0;
    end else begin
      if (u2_valid) begin
        previous <= stamp_last;
      end
      if (u2_valid && (is_base || is_start)) begin
        known <= 1'b1;
      end
      u3_valid <= u2_valid & ((is_event & known) | is_base | is_start);
    end
  end

  always_ff @(posedge clk) begin
    if (u2_valid) begin
      u3_stamp <= stamp_first;
      u3_payload <= u2_payload;
      u3_channel <= u2_kind[2:0];
      u3_marker <= is_base | is_start;
    end
  end

  // Flag same and successor stamps against the last buffered entry

  logic [STAMP_BITS-1:0] last_stamp;
  logic [STAMP_BITS-1:0] last_successor;
  logic                  last_valid;
  logic                  last_marker;
  logic                  same;
  logic                  successor;

  assign same = last_valid & !last_marker & !u3_marker & (u3_stamp == last_stamp);
  assign successor = last_valid & !u3_marker & (u3_stamp == last_successor);

  always_ff @(posedge clk) begin
    if (clear) begin
      last_valid <= 1'b0;
    end else if (u3_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (u3_valid) begin
      last_stamp <= u3_stamp;
      last_successor <= u3_stamp + STAMP_BITS'(1);
      last_marker <= u3_marker;
    end
  end

  assign entry_write = u3_valid;
  assign entry_stamp = u3_stamp;
  assign entry_payload = u3_payload;
  assign entry_aux = {1'b0, successor, same, u3_marker, u3_channel};

endmodule
