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
  input  logic [CHANNELS-1:0]                       pop_late,
  input  logic                                      late_select,
  input  logic [CHANNELS-1:0]                       pop_frees,

  output logic [CHANNELS-1:0]                       head_valid,
  output logic [CHANNELS-1:0][STAMP_BITS-1:0]       head_stamp,
  output logic [CHANNELS-1:0][PAYLOAD_BITS-1:0]     head_payload,
  output logic [CHANNELS-1:0][AUX_BITS-1:0]         head_aux,
  output logic [CHANNELS-1:0]                       kept_valid,
  output logic [CHANNELS-1:0][AUX_BITS-1:0]         kept_aux,
  output logic [CHANNELS-1:0]                       next_successor,
  output logic [CHANNELS-1:0][STAGE_COUNT_BITS-1:0] occupancy,
  output logic                                      empty,
  output logic                                      overflow
);

  logic [CHANNELS-1:0] accept;

  // Pops in pop_late count only when late_select is high, and it comes too
  // late in the cycle to reach the queues. Each queue therefore registers its
  // read side for both values and picks one in the next cycle with its own
  // flop. A unit that never issues late pops reads the kept side directly.
  for (genvar b = 0; b < CHANNELS; b++) begin : g_queue
    logic                                     late_seen;
    logic [STAGE_DEPTH-1:0]                   write_pointer;
    logic [STAGE_DEPTH-1:0]                   read_pointer;
    logic [AUX_BITS-1:0]                      aux_head;
    logic [1:0][STAGE_DEPTH-1:0]              read_choice;
    logic [1:0][STAGE_DEPTH-1:0]              read_next;
    logic [1:0][STAGE_COUNT_BITS-1:0]         entries_choice;
    logic [1:0][STAGE_COUNT_BITS-1:0]         entries_next;
    logic [1:0]                               filled_choice;
    logic [1:0][AUX_BITS-1:0]                 aux_choice;
    logic [1:0][AUX_BITS-1:0]                 aux_next;
    logic [STAGE_COUNT_BITS-1:0]              entries;
    logic                                     full;
    logic [STAGE_COUNT_BITS-1:0]              entries_kept;
    logic [STAGE_COUNT_BITS-1:0]              entries_taken;
    logic [STAGE_DEPTH-1:0][STAMP_BITS-1:0]   entry_stamp;
    logic [STAGE_DEPTH-1:0][PAYLOAD_BITS-1:0] entry_payload;
    logic [STAGE_DEPTH-1:0][AUX_BITS-1:0]     entry_aux;
    logic [STAGE_DEPTH-1:0]                   entry_successor;

    // Let only the pops that may free a slot for a write in the same cycle
    // reach the write enables
    assign full = entries == STAGE_COUNT_BITS'(STAGE_DEPTH);
    assign accept[b] = write[b] & (!full | (pop_frees[b] & (entries != '0)));

    assign entries_kept = entries + STAGE_COUNT_BITS'(write[b] & !full);
    assign entries_taken = entries - STAGE_COUNT_BITS'(1) + STAGE_COUNT_BITS'(accept[b]);

    // Register the late select where it makes a difference
    always_ff @(posedge clk) begin
      late_seen <= late_select & pop_late[b];
    end

    // Rotate one-hot pointers, so any depth from 4 to 6 wraps without a compare
    always_ff @(posedge clk) begin
      if (clear) begin
        write_pointer <= STAGE_DEPTH'(1);
        read_choice <= {2{STAGE_DEPTH'(1)}};
        entries_choice <= '0;
        filled_choice <= 2'b00;
      end else begin
        if (accept[b]) begin
          write_pointer <= {write_pointer[STAGE_DEPTH-2:0], write_pointer[STAGE_DEPTH-1]};
        end
        read_choice <= read_next;
        entries_choice <= entries_next;
        filled_choice <= {entries_next[1] != '0, entries_next[0] != '0};
      end
      aux_choice <= aux_next;
    end

    assign read_pointer = ({STAGE_DEPTH{late_seen}} & read_choice[1]) |
                          ({STAGE_DEPTH{!late_seen}} & read_choice[0]);
    assign entries = ({STAGE_COUNT_BITS{late_seen}} & entries_choice[1]) |
                     ({STAGE_COUNT_BITS{!late_seen}} & entries_choice[0]);
    assign aux_head = ({AUX_BITS{late_seen}} & aux_choice[1]) | ({AUX_BITS{!late_seen}} & aux_choice[0]);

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

    // Read the head and the entry behind it
    logic [STAGE_DEPTH-1:0]  next_pointer;
    logic [STAMP_BITS-1:0]   stamp_head;
    logic [PAYLOAD_BITS-1:0] payload_head;
    logic [AUX_BITS-1:0]     aux_behind;
    logic                    successor_next;

    assign next_pointer = {read_pointer[STAGE_DEPTH-2:0], read_pointer[STAGE_DEPTH-1]};

    always_comb begin
      stamp_head = '0;
      payload_head = '0;
      aux_behind = '0;
      successor_next = 1'b0;
      for (int d = 0; d < STAGE_DEPTH; d++) begin
        stamp_head = stamp_head | ({STAMP_BITS{read_pointer[d]}} & entry_stamp[d]);
        payload_head = payload_head | ({PAYLOAD_BITS{read_pointer[d]}} & entry_payload[d]);
        aux_behind = aux_behind | ({AUX_BITS{next_pointer[d]}} & entry_aux[d]);
        successor_next = successor_next | (next_pointer[d] & entry_successor[d]);
      end
    end

    // Work out the read side with and without the late pop
    // A copy of the head's aux field is kept in its own register, because the
    // encoder's pick and the release unit decide on its tag and flags. The
    // copy is only defined while the queue holds an entry.
    always_comb begin
      for (int late = 0; late < 2; late++) begin
        logic taken;
        taken = (pop[b] | ((late == 1) & pop_late[b])) & (entries != '0);
        read_next[late] = taken ? next_pointer : read_pointer;
        entries_next[late] = taken ? entries_taken : entries_kept;
        if (taken) begin
          aux_next[late] = (entries == STAGE_COUNT_BITS'(1)) ? write_aux : aux_behind;
        end else begin
          aux_next[late] = (entries == '0) ? write_aux : aux_head;
        end
      end
    end

    assign head_stamp[b] = stamp_head;
    assign head_payload[b] = payload_head;
    assign head_aux[b] = aux_head;
    assign next_successor[b] = successor_next;
    assign head_valid[b] = (late_seen & filled_choice[1]) | (!late_seen & filled_choice[0]);
    assign kept_valid[b] = filled_choice[0];
    assign kept_aux[b] = aux_choice[0];
    assign occupancy[b] = entries_choice[0];
  end

  assign empty = !(|head_valid);
  assign overflow = |(write & ~accept);

endmodule
