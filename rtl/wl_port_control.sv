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

  output logic       ready_pin,
  output logic       running,
  output logic       sync_clear,
  output logic       pointer_clear,
  output logic       record_mode,
  output logic       record_on,
  output logic       replay_on,
  output logic       replay_previous,
  output logic       stage_clear,
  output logic       sts_late,
  output logic       sts_lost
);

  localparam int HOLD_BITS = $clog2(READY_LOW_CYCLES + 1);

  logic                 log_seen;
  logic                 port_ready;
  logic                 ready_next;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_done;
  logic                 hold_restart;
  logic                 hold_done_next;
  logic                 running_previous;
  logic                 update_seen;
  logic                 mode_change;
  logic                 mode_valid;
  logic [1:0]           mode_sample;
  logic [1:0]           mode;
  logic                 mode_taken;
  logic [1:0]           mode_before;
  logic                 status_clear;
  logic                 replay_mode;
  logic                 replay_ready;
  logic                 stopped;
  logic                 late_flag;
  logic                 lost_flag;
  logic                 late_next;
  logic                 lost_next;
  logic                 ready_pin_n;
  logic                 late_pin_n;
  logic                 lost_pin_n;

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
  assign hold_restart = !rst_n || (ready_next != port_ready);
  assign hold_done_next = !hold_restart && (hold_done || (hold_count == HOLD_BITS'(READY_LOW_CYCLES - 1)));

  always_ff @(posedge clk) begin
    port_ready <= ready_next;
    if (hold_restart) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + HOLD_BITS'(1);
    end
  end

  // Run once ready has been high for the hold and the log half is seen ready
  // Load the run flag from the next values of ready, the hold and the view, so
  // that its wide fanout starts at a flop and not behind the hold compare. The
  // pointer synchronizers keep their clear from the flags themselves.
  always_ff @(posedge clk) begin
    running <= ready_next & hold_done_next & log_ready;
  end

  assign sync_clear = !(port_ready & hold_done & log_seen);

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
      mode_valid <= 1'b0;
    end else if (mode_change) begin
      update_seen <= update;
      mode_valid <= 1'b1;
    end
  end

  // Sample the mode pins behind nothing but the enable mux
  // The pins carry a 150 ps bound, so the reset and the compare with the old
  // mode are kept off this path.
  always_ff @(posedge clk) begin
    if (mode_change) begin
      mode_sample <= cfg_mode;
    end
  end

  assign mode = mode_valid ? mode_sample : MODE_IDLE;
  assign record_mode = mode == MODE_RECORD;
  assign replay_mode = mode == MODE_REPLAY;

  // Compare the new mode with the old one a cycle after it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_taken <= 1'b0;
    end else begin
      mode_taken <= mode_change;
    end
    if (mode_change) begin
      mode_before <= mode;
    end
  end

  assign status_clear = mode_taken & (mode != mode_before);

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
  // The clear comes one cycle after the new mode and drops the flags of the
  // cycle in which it was taken, as a clear on the mode edge itself would.
  always_comb begin
    late_next = late_flag | late;
    lost_next = lost_flag | lost | stopped;
    if (status_clear) begin
      late_next = late;
      lost_next = lost | stopped;
    end
    if (!rst_n) begin
      late_next = 1'b0;
      lost_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    late_flag <= late_next;
    lost_flag <= lost_next;
  end

  // Launch the ready and status pins from their own inverted flops
  // The scan flop has only a QN output, so an inverted copy drives its pin
  // without an inverter and can sit at the pin, away from the logic that
  // reads the flag.
  always_ff @(posedge clk) begin
    ready_pin_n <= !ready_next;
    late_pin_n <= !late_next;
    lost_pin_n <= !lost_next;
  end

  assign ready_pin = !ready_pin_n;
  assign sts_late = !late_pin_n;
  assign sts_lost = !lost_pin_n;

endmodule
