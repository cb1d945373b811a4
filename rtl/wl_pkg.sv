// Wavellite-NIR shared constants
package wl_pkg;

  // staging entries per channel (4 to 6 drop nothing)
  localparam int STAGE_DEPTH = 4;

  // event channels
  localparam int FIFO_CHANNELS = 6;
  localparam int CHANNELS = 8;
  localparam int CH_IRQ = 6;
  localparam int CH_PINS = 7;

  // stamps and words
  localparam int STAMP_BITS = 48;
  localparam int WORD_BITS = 128;
  localparam int WORD_BYTES = 16;

  // elastic buffers: 8 words, pointers with a wrap bit
  localparam int BUF_DEPTH = 8;
  localparam int BUF_ADDR_BITS = 3;
  localparam int BUF_PTR_BITS = 4;

  // sync record period in port cycles
  localparam int SYNC_PERIOD = 256;

  // idle port cycles before a partial word is closed
  localparam int PAD_IDLE_CYCLES = 8;

  // record kinds
  localparam logic [3:0] KIND_IRQ = 4'd6;
  localparam logic [3:0] KIND_PINS = 4'd7;
  localparam logic [3:0] KIND_SYNC = 4'd8;
  localparam logic [3:0] KIND_SYNC_INVALID = 4'd9;
  localparam logic [3:0] KIND_BASE = 4'd10;
  localparam logic [3:0] KIND_START = 4'd11;
  localparam logic [3:0] KIND_PAD = 4'd15;

  // field sizes in the record header
  localparam logic [1:0] DELTA_8 = 2'd0;
  localparam logic [1:0] DELTA_16 = 2'd1;
  localparam logic [1:0] DELTA_32 = 2'd2;
  localparam logic [1:0] DELTA_NONE = 2'd3;
  localparam logic [1:0] PAYLOAD_NONE = 2'd0;
  localparam logic [1:0] PAYLOAD_32 = 2'd1;
  localparam logic [1:0] PAYLOAD_64 = 2'd2;

  // filler word written at record stop to complete a 256-bit beat
  localparam logic [7:0] FILLER_HEADER = 8'h80;

  // operating modes
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_RECORD = 2'd1;
  localparam logic [1:0] MODE_REPLAY = 2'd2;

  // log
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int LOG_WORDS = 2048;

  // scan chains
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 36;

  // partition tag, entry fields and packer size
  localparam int TAG_BITS = 7;
  localparam int AUX_BITS = 7;
  localparam int PAYLOAD_BITS = 64;
  localparam int TIMEBASE_BITS = 64;
  localparam int STREAM_BYTES = 15;
  localparam int RECORD_BYTES = 13;
  localparam int PACK_BYTES = 40;
  localparam int STAGE_COUNT_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int REPLAY_ENTRIES = CHANNELS * STAGE_DEPTH;
  localparam int REPLAY_COUNT_BITS = $clog2(REPLAY_ENTRIES + 1);
  localparam logic [7:0] PAD_RECORD = 8'h3F;

  // replay entry flags
  localparam int AUX_START = 3;
  localparam int AUX_SAME = 4;
  localparam int AUX_SUCCESSOR = 5;

  // throttle level per staging queue, two below its depth
  localparam int THROTTLE_LEVEL = STAGE_DEPTH - 2;

  // own cycles a ready flag is held low, and high before the half runs
  localparam int READY_LOW_CYCLES = 32;

endpackage
