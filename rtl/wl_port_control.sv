// Mode, buffer handshake and status
module wl_port_control
  import wl_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       log_ready,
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

  logic [4:0] low_cycles;
  logic       cleared;
  logic       running_previous;
  logic       update_seen;
  logic       mode_change;
  logic [1:0] mode;
  logic       replay_mode;
  logic       replay_ready;
  logic       replay_previous;
  logic       stopped;

  assign running = port_ready & log_ready;
  assign pointer_clear = !port_ready & !log_ready;

  // Run the ready handshake with the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      low_cycles <= '0;
      cleared <= 1'b0;
      running_previous <= 1'b0;
    end else begin
      running_previous <= running;
      if (port_ready) begin
        if (running_previous && !log_ready) begin
          port_ready <= 1'b0;
          low_cycles <= '0;
          cleared <= 1'b0;
        end
      end else begin
        if (low_cycles != 5'(READY_LOW_CYCLES)) begin
          low_cycles <= low_cycles + 5'd1;
        end
        if (pointer_clear) begin
          cleared <= 1'b1;
        end
        if (cleared && low_cycles == 5'(READY_LOW_CYCLES)) begin
          port_ready <= 1'b1;
        end
      end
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
