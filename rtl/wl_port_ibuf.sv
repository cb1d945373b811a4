// Inbound elastic buffer
module wl_port_ibuf
  import wl_pkg::*;
(
  input  logic                     clk_port,
  input  logic                     running,
  input  logic                     sync_clear,
  input  logic                     pointer_clear,
  output logic                     pointer_zero,
  input  logic                     replay,
  input  logic                     scan_en,

  output logic                     stage_write,
  output logic [BUF_ADDR_BITS-1:0] stage_write_address,
  output logic [WORD_BITS-1:0]     stage_write_data,
  output logic [BUF_ADDR_BITS-1:0] stage_read_address,
  input  logic [WORD_BITS-1:0]     stage_read_data,

  output logic                     word_valid,
  output logic [WORD_BITS-1:0]     word,
  input  logic                     word_pop,

  input  logic                     clk_log,
  input  logic                     lg_rst_n,
  input  logic                     lg_ib_we,
  input  logic [BUF_ADDR_BITS-1:0] lg_ib_waddr,
  input  logic [WORD_BITS-1:0]     lg_ib_wdata,
  input  logic [BUF_PTR_BITS-1:0]  lg_ib_wptr_gray,
  output logic [BUF_PTR_BITS-1:0]  lg_ib_rptr_gray
);

  logic [BUF_DEPTH-1:0][WORD_BITS-1:0] storage;
  logic [BUF_PTR_BITS-1:0]             write_gray;
  logic [BUF_PTR_BITS-1:0]             write_pointer;
  logic [BUF_PTR_BITS-1:0]             read_pointer;
  logic [BUF_PTR_BITS-1:0]             read_pointer_next;
  logic [BUF_PTR_BITS-1:0]             read_gray_n;
  logic [BUF_PTR_BITS-1:0]             stage_write_pointer;
  logic [BUF_PTR_BITS-1:0]             stage_read_pointer;
  logic                                available;
  logic                                stage_full;
  logic                                move;
  logic                                discard;

  // Write the storage on log-side gated clocks
  for (genvar e = 0; e < BUF_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] data;

    wl_clock_gate u_gate (
      .clk         (clk_log),
      .enable      (lg_ib_we & lg_rst_n & (lg_ib_waddr == BUF_ADDR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= lg_ib_wdata;
    end

    assign storage[e] = data;
  end

  // Synchronize the link's write pointer, held at zero while not running
  wl_sync #(
    .WIDTH (BUF_PTR_BITS)
  ) u_write_pointer_sync (
    .clk   (clk_port),
    .clear (sync_clear),
    .d     (lg_ib_wptr_gray),
    .q     (write_gray)
  );

  always_comb begin
    write_pointer[BUF_PTR_BITS-1] = write_gray[BUF_PTR_BITS-1];
    for (int i = BUF_PTR_BITS - 2; i >= 0; i--) begin
      write_pointer[i] = write_pointer[i + 1] ^ write_gray[i];
    end
  end

  // Move one word a cycle into the second stage
  assign available = write_pointer != read_pointer;
  assign stage_full = (stage_write_pointer - stage_read_pointer) == BUF_PTR_BITS'(BUF_DEPTH);
  assign move = replay & available & !stage_full;

  // Discard the words that an ended replay leaves, one a cycle
  // The log half can leave replay up to 2.5 port cycles after the port at
  // 1 GHz, and its last write shows here up to 3 cycles later. Discarding
  // stops once the buffer has been empty for eight cycles, so the words of a
  // replay that follows, or that the port takes up again after a reset, are
  // kept.
  logic       leftover;
  logic [2:0] empty_cycles;

  always_ff @(posedge clk_port) begin
    if (pointer_clear) begin
      leftover <= 1'b0;
      empty_cycles <= '0;
    end else if (replay) begin
      leftover <= 1'b1;
      empty_cycles <= '0;
    end else if (available) begin
      empty_cycles <= '0;
    end else if (leftover) begin
      empty_cycles <= empty_cycles + 3'd1;
      if (empty_cycles == 3'd7) begin
        leftover <= 1'b0;
      end
    end
  end

  assign discard = running & !replay & leftover & available;
  assign read_pointer_next = read_pointer + BUF_PTR_BITS'(move | discard);

  // Hold the Gray launch register inverted, so that the scan flop's QN output
  // drives the pin without an inverter
  always_ff @(posedge clk_port) begin
    if (pointer_clear) begin
      read_pointer <= '0;
      read_gray_n <= '1;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray_n <= ~(read_pointer_next ^ (read_pointer_next >> 1));
    end
  end

  assign lg_ib_rptr_gray = ~read_gray_n;

  assign pointer_zero = read_pointer == '0;

  // Register the stage read pointer with and without the pop
  // The pop comes late from the unpacker's step, so it only picks one of the
  // two in the next cycle.
  logic [BUF_PTR_BITS-1:0] stage_read_kept;
  logic [BUF_PTR_BITS-1:0] stage_read_following;
  logic                    stage_popped;

  always_ff @(posedge clk_port) begin
    if (!replay) begin
      stage_write_pointer <= '0;
      stage_read_kept <= '0;
      stage_read_following <= '0;
      stage_popped <= 1'b0;
    end else begin
      stage_write_pointer <= stage_write_pointer + BUF_PTR_BITS'(move);
      stage_read_kept <= stage_read_pointer;
      stage_read_following <= stage_read_pointer + BUF_PTR_BITS'(1);
      stage_popped <= word_pop;
    end
  end

  assign stage_read_pointer = ({BUF_PTR_BITS{stage_popped}} & stage_read_following) |
                              ({BUF_PTR_BITS{!stage_popped}} & stage_read_kept);

  assign stage_write = move;
  assign stage_write_address = stage_write_pointer[BUF_ADDR_BITS-1:0];
  assign stage_write_data = storage[read_pointer[BUF_ADDR_BITS-1:0]];
  assign stage_read_address = stage_read_pointer[BUF_ADDR_BITS-1:0];

  assign word_valid = stage_write_pointer != stage_read_pointer;
  assign word = stage_read_data;

endmodule
