// Throttle to the cluster
module wl_port_throttle
  import wl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      hold,
  input  logic                                      record_path,
  input  logic [CHANNELS-1:0][STAGE_COUNT_BITS-1:0] occupancy,
  input  logic [CHANNELS-1:0]                       write,
  input  logic [CHANNELS-1:0]                       pop,
  input  logic [BUF_PTR_BITS-1:0]                   outbound_pending,
  input  logic [1:0]                                packer_words,
  output logic                                      throttle
);

  logic [CHANNELS-1:0] queue_over;
  logic [4:0]          outbound_words;
  logic                over;

  // Compare each queue's occupancy after this edge with the level
  // Both outcomes of the pop are compared first, because the pop comes late
  // from the encoder's pick. The select is written as AND-OR, so that
  // synthesis does not fold it back into the compare.
  always_comb begin
    for (int b = 0; b < CHANNELS; b++) begin
      logic taken;
      logic over_kept;
      logic over_taken;
      taken = pop[b] & (occupancy[b] != '0);
      over_kept = (4'(occupancy[b]) + 4'(write[b])) >= 4'(THROTTLE_LEVEL);
      over_taken = (4'(occupancy[b]) + 4'(write[b])) >= 4'(THROTTLE_LEVEL + 1);
      queue_over[b] = (taken & over_taken) | (!taken & over_kept);
    end
  end

  assign outbound_words = 5'(outbound_pending) + 5'(packer_words);
  assign over = record_path & ((|queue_over) | (outbound_words >= 5'(BUF_DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle <= 1'b1;
    end else begin
      throttle <= hold | over;
    end
  end

  // Keep three cycles of history for the check below
  logic [2:0] over_history;
  logic [1:0] throttle_history;

  always_ff @(posedge clk) begin
    over_history <= {over_history[1:0], over};
    throttle_history <= {throttle_history[0], throttle};
  end

  // Check that throttle follows a crossing of the level within 3 port cycles
  // The check starts one cycle after the first edge inside a reset, because
  // in simulation the histories and the reset input hold random values until
  // then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && over_history[2]) begin
      assert (throttle | (|throttle_history));
    end
  end

endmodule
