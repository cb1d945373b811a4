// Event capture and stamping
module wl_port_capture
  import wl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  ev_start,
  input  logic [FIFO_CHANNELS-1:0]              ev_push,
  input  logic [64*FIFO_CHANNELS-1:0]           ev_data,
  input  logic [31:0]                           ev_irq,
  input  logic [31:0]                           ev_pins,

  input  logic                                  record_on,
  input  logic                                  record_held,
  input  logic [TIMEBASE_BITS-1:0]              timebase_gray,
  input  logic                                  timebase_valid,

  output logic [STAMP_BITS-1:0]                 count,
  output logic                                  origin,
  output logic [CHANNELS-1:0]                   write,
  output logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] write_payload,
  output logic [TAG_BITS-1:0]                   tag,
  output logic                                  base_request,
  output logic                                  start_request,
  output logic                                  sync_request,
  output logic [TIMEBASE_BITS-1:0]              sync_timebase,
  output logic                                  sync_timebase_valid,
  output logic                                  lost
);

  logic [FIFO_CHANNELS-1:0]    push;
  logic [64*FIFO_CHANNELS-1:0] data;
  logic [31:0]                 irq;
  logic [31:0]                 pins;
  logic [31:0]                 irq_previous;
  logic [31:0]                 pins_previous;
  logic                        start;
  logic                        record_previous;
  logic                        opening;
  logic                        any;

  // Register the event inputs
  always_ff @(posedge clk) begin
    push <= ev_push;
    data <= ev_data;
    irq <= ev_irq;
    pins <= ev_pins;
    start <= ev_start;
    irq_previous <= irq;
    pins_previous <= pins;
  end

  // Count port cycles from the edge that samples ev_start
  // A port reset clears the count, which then has no origin until ev_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      origin <= 1'b0;
    end else if (ev_start) begin
      count <= '0;
      origin <= 1'b1;
    end else begin
      count <= count + STAMP_BITS'(1);
    end
  end

  // Write base, interrupt and pin records in the first recording cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_previous <= 1'b0;
    end else begin
      record_previous <= record_on;
    end
  end

  assign opening = record_on & !record_previous;

  always_comb begin
    for (int c = 0; c < FIFO_CHANNELS; c++) begin
      write[c] = record_on & push[c];
      write_payload[c] = data[64*c +: 64];
    end
    write[CH_IRQ] = record_on & (opening | (irq != irq_previous));
    write[CH_PINS] = record_on & (opening | (pins != pins_previous));
    write_payload[CH_IRQ] = PAYLOAD_BITS'(irq);
    write_payload[CH_PINS] = PAYLOAD_BITS'(pins);
  end

  assign base_request = opening;
  assign start_request = record_on & start;
  assign sync_request = record_on & (count[$clog2(SYNC_PERIOD)-1:0] == '0);
  assign any = (|write) | start_request | sync_request;

  // Advance the ordering tag on every cycle that writes a record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= tag + TAG_BITS'(any);
    end
  end

  assign lost = record_held & ((|push) | start);

  // Convert the timebase to binary and pair its valid samples
  logic [6:0][TIMEBASE_BITS-1:0] prefix;
  logic                          timebase_valid_previous;

  assign prefix[0] = timebase_gray;

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    assign prefix[level + 1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  always_ff @(posedge clk) begin
    sync_timebase <= prefix[6];
    timebase_valid_previous <= timebase_valid;
  end

  assign sync_timebase_valid = timebase_valid_previous & timebase_valid;

endmodule
