// Staging queues and replay buffer
module wl_port_stage
  import wl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      clear,
  input  logic                                      scan_en,

  input  logic [CHANNELS-1:0]                       write,
  input  logic [STAMP_BITS-1:0]                     write_stamp,
  input  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]     write_payload,
  input  logic [AUX_BITS-1:0]                       write_aux,
  input  logic [CHANNELS-1:0]                       pop,

  output logic [CHANNELS-1:0]                       head_valid,
  output logic [CHANNELS-1:0][STAMP_BITS-1:0]       head_stamp,
  output logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]     head_payload,
  output logic [CHANNELS-1:0][AUX_BITS-1:0]         head_aux,
  output logic [CHANNELS-1:0]                       next_successor,
  output logic [CHANNELS-1:0][STAGE_COUNT_BITS-1:0] occupancy,
  output logic                                      empty,
  output logic                                      overflow
);

  logic [CHANNELS-1:0] accept;

  for (genvar b = 0; b < CHANNELS; b++) begin : g_queue
    logic [STAGE_DEPTH-1:0]                   write_pointer;
    logic [STAGE_DEPTH-1:0]                   read_pointer;
    logic [STAGE_COUNT_BITS-1:0]              entries;
    logic                                     full;
    logic                                     take;
    logic [STAGE_DEPTH-1:0][STAMP_BITS-1:0]   entry_stamp;
    logic [STAGE_DEPTH-1:0][PAYLOAD_BITS-1:0] entry_payload;
    logic [STAGE_DEPTH-1:0][AUX_BITS-1:0]     entry_aux;
    logic [STAGE_DEPTH-1:0]                   entry_successor;

    assign full = entries == STAGE_COUNT_BITS'(STAGE_DEPTH);
    assign take = pop[b] & (entries != '0);
    assign accept[b] = write[b] & (!full | take);

    // Rotate one-hot pointers, so any depth from 4 to 6 wraps without a compare
    always_ff @(posedge clk) begin
      if (clear) begin
        write_pointer <= STAGE_DEPTH'(1);
        read_pointer <= STAGE_DEPTH'(1);
        entries <= '0;
      end else begin
        if (accept[b]) begin
          write_pointer <= {write_pointer[STAGE_DEPTH-2:0], write_pointer[STAGE_DEPTH-1]};
        end
        if (take) begin
          read_pointer <= {read_pointer[STAGE_DEPTH-2:0], read_pointer[STAGE_DEPTH-1]};
        end
        entries <= entries + STAGE_COUNT_BITS'(accept[b]) - STAGE_COUNT_BITS'(take);
      end
    end

    // Write the entries on gated clocks
    for (genvar d = 0; d < STAGE_DEPTH; d++) begin : g_entry
      logic                    entry_clk;
      logic [STAMP_BITS-1:0]   stamp;
      logic [PAYLOAD_BITS-1:0] payload;
      logic [AUX_BITS-1:0]     aux;

      wl_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept[b] & write_pointer[d]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stamp <= write_stamp;
        payload <= write_payload[b];
        aux <= write_aux;
      end

      assign entry_stamp[d] = stamp;
      assign entry_payload[d] = payload;
      assign entry_aux[d] = aux;
      assign entry_successor[d] = aux[AUX_SUCCESSOR];
    end

    // Read the head and the successor flag of the entry behind it
    logic [STAGE_DEPTH-1:0]  next_pointer;
    logic [STAMP_BITS-1:0]   stamp_head;
    logic [PAYLOAD_BITS-1:0] payload_head;
    logic [AUX_BITS-1:0]     aux_head;
    logic                    successor_next;

    assign next_pointer = {read_pointer[STAGE_DEPTH-2:0], read_pointer[STAGE_DEPTH-1]};

    always_comb begin
      stamp_head = '0;
      payload_head = '0;
      aux_head = '0;
      successor_next = 1'b0;
      for (int d = 0; d < STAGE_DEPTH; d++) begin
        stamp_head = stamp_head | ({STAMP_BITS{read_pointer[d]}} & entry_stamp[d]);
        payload_head = payload_head | ({PAYLOAD_BITS{read_pointer[d]}} & entry_payload[d]);
        aux_head = aux_head | ({AUX_BITS{read_pointer[d]}} & entry_aux[d]);
        successor_next = successor_next | (next_pointer[d] & entry_successor[d]);
      end
    end

    assign head_stamp[b] = stamp_head;
    assign head_payload[b] = payload_head;
    assign head_aux[b] = aux_head;
    assign next_successor[b] = successor_next;
    assign head_valid[b] = entries != '0;
    assign occupancy[b] = entries;
  end

  assign empty = !(|head_valid);
  assign overflow = |(write & ~accept);

endmodule
