// Mode, buffer handshake and status
module wl_port_control
  import wl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       log_ready,
  input  logic       pointers_zero,
  input  logic       update,
  input  logic [1:0] cfg_mode,
  input  logic       record_drained,
  input  logic       late,
  input  logic       lost,

  output logic       port_ready,
  output logic       running,
  output logic       pointer_clear,
  output logic       record_mode,
  output logic       record_on,
  output logic       replay_on,
  output logic       stage_clear,
  output logic       sts_late,
  output logic       sts_lost
);

  localparam int HOLD_BITS = $clog2(READY_LOW_CYCLES + 1);

  logic                 log_seen;
  logic                 ready_next;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;
  logic                 running_previous;
  logic                 update_seen;
  logic                 mode_change;
  logic [1:0]           mode;
  logic                 replay_mode;
  logic                 replay_ready;
  logic                 replay_previous;
  logic                 stopped;

  // Keep a third flop on the log half's ready
  // Its input shows a fall one cycle early, so ready falls together with the
  // view. It has no reset, so that a port reset cannot hide the log half's ready.
  always_ff @(posedge clk) begin
    log_seen <= log_ready;
  end

  // Lower ready on reset or on a fall of the log half's ready, raise it after the hold
  always_comb begin
    ready_next = port_ready;
    if (port_ready && log_seen && !log_ready) begin
      ready_next = 1'b0;
    end
    if (!port_ready && hold_done && pointers_zero) begin
      ready_next = 1'b1;
    end
    if (!rst_n) begin
      ready_next = 1'b0;
    end
  end

  // Count own cycles since ready last changed
  assign hold_done = hold_count == HOLD_BITS'(READY_LOW_CYCLES);

  always_ff @(posedge clk) begin
    port_ready <= ready_next;
    if (!rst_n || ready_next != port_ready) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + HOLD_BITS'(1);
    end
  end

  // Run once ready has been high for the hold and the log half is seen ready
  assign running = port_ready & hold_done & log_seen;

  // Clear the pointers only while both flags are low
  assign pointer_clear = !port_ready & !log_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_previous <= 1'b0;
    end else begin
      running_previous <= running;
    end
  end

  // Take a new mode on each toggle of the update line
  assign mode_change = rst_n & (update != update_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen <= update;
      mode <= MODE_IDLE;
    end else if (mode_change) begin
      update_seen <= update;
      mode <= cfg_mode;
    end
  end

  assign record_mode = mode == MODE_RECORD;
  assign replay_mode = mode == MODE_REPLAY;

  // Hand the staging entries and outbound storage to replay once the record path is empty
  always_ff @(posedge clk) begin
    if (!rst_n || !running || !replay_mode) begin
      replay_ready <= 1'b0;
    end else if (record_drained) begin
      replay_ready <= 1'b1;
    end
  end

  assign replay_on = replay_ready & running & replay_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_previous <= 1'b0;
    end else begin
      replay_previous <= replay_on;
    end
  end

  // Start recording one cycle after replay has left the staging entries
  assign record_on = running & record_mode & !replay_previous;
  assign stage_clear = !running | (replay_previous & !replay_on);

  // Flag a loss when the log half stops a running record or replay
  assign stopped = running_previous & !running & (record_mode | replay_mode);

  // Hold the status until the mode changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_late <= 1'b0;
      sts_lost <= 1'b0;
    end else if (mode_change && cfg_mode != mode) begin
      sts_late <= 1'b0;
      sts_lost <= 1'b0;
    end else begin
      sts_late <= sts_late | late;
      sts_lost <= sts_lost | lost | stopped;
    end
  end

endmodule
