// Outbound elastic buffer
module wl_port_obuf
  import wl_pkg::*;
(
  input  logic                     clk_port,
  input  logic                     running,
  input  logic                     sync_clear,
  input  logic                     pointer_clear,
  output logic                     pointer_zero,
  input  logic                     scan_en,

  input  logic                     word_write,
  input  logic [WORD_BITS-1:0]     word,
  output logic                     word_space,
  output logic [BUF_PTR_BITS-1:0]  pending,
  output logic                     empty,

  input  logic                     replay,
  input  logic                     stage_write,
  input  logic [BUF_ADDR_BITS-1:0] stage_write_address,
  input  logic [WORD_BITS-1:0]     stage_write_data,
  input  logic [BUF_ADDR_BITS-1:0] stage_read_address,
  output logic [WORD_BITS-1:0]     stage_read_data,

  output logic [BUF_PTR_BITS-1:0]  lg_ob_wptr_gray,
  input  logic [BUF_PTR_BITS-1:0]  lg_ob_rptr_gray,

  input  logic                     clk_log,
  input  logic                     lg_rst_n,
  input  logic                     lg_ob_rd,
  input  logic [BUF_ADDR_BITS-1:0] lg_ob_raddr,
  output logic [WORD_BITS-1:0]     lg_ob_rdata
);

  logic [BUF_DEPTH-1:0][WORD_BITS-1:0] storage;
  logic [BUF_PTR_BITS-1:0]             write_pointer;
  logic [BUF_PTR_BITS-1:0]             write_pointer_next;
  logic [BUF_PTR_BITS-1:0]             write_gray_n;
  logic                                push;
  logic [BUF_PTR_BITS-1:0]             read_gray;
  logic [BUF_PTR_BITS-1:0]             read_pointer;
  logic [BUF_ADDR_BITS-1:0]            entry_address;
  logic                                entry_write;
  logic [WORD_BITS-1:0]                entry_data;

  // Synchronize the link's read pointer, held at zero while not running
  wl_sync #(
    .WIDTH (BUF_PTR_BITS)
  ) u_read_pointer_sync (
    .clk   (clk_port),
    .clear (sync_clear),
    .d     (lg_ob_rptr_gray),
    .q     (read_gray)
  );

  always_comb begin
    read_pointer[BUF_PTR_BITS-1] = read_gray[BUF_PTR_BITS-1];
    for (int i = BUF_PTR_BITS - 2; i >= 0; i--) begin
      read_pointer[i] = read_pointer[i + 1] ^ read_gray[i];
    end
  end

  // Advance the write pointer and its Gray launch register
  // A word offered in the cycle the port stops running is not written. The
  // launch register is held inverted, so that the QN output of its scan flop
  // drives the pin without an inverter inside the 150 ps bound.
  assign push = word_write & running;
  assign write_pointer_next = write_pointer + BUF_PTR_BITS'(push);

  always_ff @(posedge clk_port) begin
    if (pointer_clear) begin
      write_pointer <= '0;
      write_gray_n <= '1;
      word_space <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray_n <= ~(write_pointer_next ^ (write_pointer_next >> 1));
      word_space <= (write_pointer_next - read_pointer) != BUF_PTR_BITS'(BUF_DEPTH);
    end
  end

  assign lg_ob_wptr_gray = ~write_gray_n;

  assign pointer_zero = write_pointer == '0;
  assign pending = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;

  // Write the storage from the packer, or in replay as the second inbound stage
  assign entry_write = replay ? stage_write : push;
  assign entry_address = replay ? stage_write_address : write_pointer[BUF_ADDR_BITS-1:0];
  assign entry_data = replay ? stage_write_data : word;

  for (genvar e = 0; e < BUF_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] data;

    wl_clock_gate u_gate (
      .clk         (clk_port),
      .enable      (entry_write & (entry_address == BUF_ADDR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= entry_data;
    end

    assign storage[e] = data;
  end

  assign stage_read_data = storage[stage_read_address];

  // Load the log-side read register
  // The address arrives late in the log cycle, so it is decoded at the pins
  // and only selects the AND-OR read of the storage. The keep attribute holds
  // the decoded select as its own net, which synthesis would otherwise fold
  // into the read gates, so that every address bit fans out to all of them.
  logic                 read_clk;
  (* keep *)
  logic [BUF_DEPTH-1:0] read_select;
  logic [WORD_BITS-1:0] read_word;

  assign read_select = BUF_DEPTH'(1) << lg_ob_raddr;

  always_comb begin
    read_word = '0;
    for (int e = 0; e < BUF_DEPTH; e++) begin
      read_word = read_word | ({WORD_BITS{read_select[e]}} & storage[e]);
    end
  end

  wl_clock_gate u_read_gate (
    .clk         (clk_log),
    .enable      (lg_ob_rd & lg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lg_ob_rdata <= read_word;
  end

endmodule
