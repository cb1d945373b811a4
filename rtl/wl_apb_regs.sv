// Control and status registers
module wl_apb_regs (
  input  logic         clk_apb,
  input  logic         rst_n,
  input  logic         scan_en,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Settings, held
  output logic [1:0]   cfg_mode,
  output logic [7:0]   port_update,
  output logic         log_update,
  output logic [39:9]  cfg_trace_base,
  output logic [31:9]  cfg_trace_size,
  output logic [31:5]  cfg_replay_len,

  // Status from other domains
  input  logic [7:0]   port_ready,
  input  logic [7:0]   port_late,
  input  logic [7:0]   port_lost,
  input  logic         log_ready,
  input  logic         timebase_valid,
  input  logic         drain_busy,
  input  logic         axi_error,
  input  logic         replay_done,
  input  logic         count_request,
  input  logic [26:0]  count_value,
  output logic         count_ack
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LATE = 12'h008;
  localparam logic [11:0] ADDR_LOST = 12'h00C;
  localparam logic [11:0] ADDR_TRACE_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_TRACE_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_TRACE_SIZE = 12'h018;
  localparam logic [11:0] ADDR_REPLAY_LEN = 12'h01C;
  localparam logic [11:0] ADDR_TRACE_COUNT = 12'h020;

  logic        access;
  logic        ctrl_write;
  logic        ctrl_setup;
  logic        log_rise_merged;
  logic        port_rise_merged;
  logic [2:0]  wait_count;
  logic        write_done;
  logic        known;
  logic        writable;

  logic [7:0]  port_ready_sync;
  logic [7:0]  port_ready_seen;
  logic [7:0]  port_late_sync;
  logic [7:0]  port_lost_sync;
  logic [7:0]  port_reset_lost;
  logic        mode_change;
  logic [4:0]  log_status_sync;
  logic        log_ready_seen;
  logic        reset_previous;
  logic        timebase_valid_sync;
  logic [26:0] count_copy;
  logic        count_clk;

  logic [31:9] base_low;
  logic [39:32] base_high;
  logic        base_low_clk;
  logic        base_high_clk;
  logic        size_clk;
  logic        length_clk;

  assign access = apb_psel && apb_penable;
  assign ctrl_write = access && apb_pwrite && (apb_paddr == ADDR_CTRL);

  // Hold a CTRL write for four wait states
  // The log's update line toggles in the second cycle and the ports' in the
  // third, so the log domain always has a new mode before any port.
  // A write held across a reset restarts from 7, so that its mode change
  // comes two edges after the reset has cleared the update lines.
  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      wait_count <= 3'd7;
    end else if (!ctrl_write || apb_pready) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Hold every access while the registers are in reset
  assign apb_pready = rst_n && (!ctrl_write || (wait_count == 3'd4));

  // Decode
  always_comb begin
    case (apb_paddr)
      ADDR_CTRL,
      ADDR_TRACE_BASE_LO,
      ADDR_TRACE_BASE_HI,
      ADDR_TRACE_SIZE,
      ADDR_REPLAY_LEN: begin
        known = 1'b1;
        writable = 1'b1;
      end
      ADDR_STATUS,
      ADDR_LATE,
      ADDR_LOST,
      ADDR_TRACE_COUNT: begin
        known = 1'b1;
        writable = 1'b0;
      end
      default: begin
        known = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign apb_pslverr = access && apb_pready && (!known || (apb_pwrite && !writable));
  assign write_done = access && apb_pwrite && apb_pready;

  // Mode
  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      cfg_mode <= wl_pkg::MODE_IDLE;
    end else if (ctrl_write && (wait_count == 3'd0)) begin
      cfg_mode <= apb_pwdata[1:0];
    end
  end

  // Synchronize status
  wl_sync #(.WIDTH(8)) u_port_ready_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (port_ready),
    .q     (port_ready_sync)
  );

  wl_sync #(.WIDTH(8)) u_port_late_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (port_late),
    .q     (port_late_sync)
  );

  wl_sync #(.WIDTH(8)) u_port_lost_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (port_lost),
    .q     (port_lost_sync)
  );

  wl_sync #(.WIDTH(5)) u_log_status_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     ({count_request, replay_done, axi_error, drain_busy, log_ready}),
    .q     (log_status_sync)
  );

  wl_sync u_timebase_valid_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (timebase_valid),
    .q     (timebase_valid_sync)
  );

  // Leave a ready rise in a CTRL write's first cycles to the write's own toggle
  // A port at 250 MHz samples cfg_mode 8 to 12.5 ns after a toggle, and a
  // write changes cfg_mode at the end of its first access cycle, so a toggle
  // at the end of the setup cycle would meet the new mode on its way to the
  // pins. A rise seen up to the write's toggle is carried by that toggle,
  // which also keeps the log ahead of the ports.
  assign ctrl_setup = apb_psel && !apb_penable && apb_pwrite && (apb_paddr == ADDR_CTRL);
  assign log_rise_merged = ctrl_setup || (ctrl_write && ((wait_count == 3'd0) || (wait_count == 3'd7)));
  assign port_rise_merged = log_rise_merged || (ctrl_write && (wait_count == 3'd1));

  // Toggle a domain's update line after a CTRL write and when it gets ready
  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      port_ready_seen <= '0;
      log_ready_seen <= 1'b0;
    end else begin
      port_ready_seen <= port_ready_sync;
      log_ready_seen <= log_status_sync[0];
    end
  end

  // Toggle every line once after a reset
  // The reset clears the lines, which a domain whose line was already low
  // would not see, so each line toggles again at the first edge after it
  // unless a CTRL write's toggle follows.
  always_ff @(posedge clk_apb) begin
    reset_previous <= !rst_n;
  end

  always_ff @(posedge clk_apb) begin
    if (!rst_n) begin
      log_update <= 1'b0;
      port_update <= '0;
    end else begin
      if ((ctrl_write && (wait_count == 3'd1))
          || (((log_status_sync[0] && !log_ready_seen) || reset_previous) && !log_rise_merged)) begin
        log_update <= !log_update;
      end
      for (int port = 0; port < 8; port++) begin
        if ((ctrl_write && (wait_count == 3'd2))
            || (((port_ready_sync[port] && !port_ready_seen[port]) || reset_previous) && !port_rise_merged)) begin
          port_update[port] <= !port_update[port];
        end
      end
    end
  end

  // Flag a port whose ready falls while recording
  // A port reset clears the port's own sticky bit, so the loss is kept here
  // until the mode changes.
  assign mode_change = ctrl_write && (wait_count == 3'd0) && (apb_pwdata[1:0] != cfg_mode);

  always_ff @(posedge clk_apb) begin
    if (!rst_n || mode_change) begin
      port_reset_lost <= '0;
    end else if (cfg_mode == wl_pkg::MODE_RECORD) begin
      port_reset_lost <= port_reset_lost | (port_ready_seen & ~port_ready_sync);
    end
  end

  // Trace region and replay length
  wl_clock_gate u_base_low_gate (
    .clk         (clk_apb),
    .enable      (!rst_n || (write_done && (apb_paddr == ADDR_TRACE_BASE_LO))),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  wl_clock_gate u_base_high_gate (
    .clk         (clk_apb),
    .enable      (!rst_n || (write_done && (apb_paddr == ADDR_TRACE_BASE_HI))),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  wl_clock_gate u_size_gate (
    .clk         (clk_apb),
    .enable      (!rst_n || (write_done && (apb_paddr == ADDR_TRACE_SIZE))),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  wl_clock_gate u_length_gate (
    .clk         (clk_apb),
    .enable      (!rst_n || (write_done && (apb_paddr == ADDR_REPLAY_LEN))),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge base_low_clk) begin
    base_low <= rst_n ? apb_pwdata[31:9] : '0;
  end

  always_ff @(posedge base_high_clk) begin
    base_high <= rst_n ? apb_pwdata[7:0] : '0;
  end

  assign cfg_trace_base = {base_high, base_low};

  always_ff @(posedge size_clk) begin
    cfg_trace_size <= rst_n ? apb_pwdata[31:9] : '0;
  end

  always_ff @(posedge length_clk) begin
    cfg_replay_len <= rst_n ? apb_pwdata[31:5] : '0;
  end

  // Copy the trace count whenever the log domain holds a new one
  wl_clock_gate u_count_gate (
    .clk         (clk_apb),
    .enable      (!rst_n || (log_status_sync[4] != count_ack)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_copy <= '0;
      count_ack <= 1'b0;
    end else begin
      count_copy <= count_value;
      count_ack <= log_status_sync[4];
    end
  end

  // Read data
  always_comb begin
    case (apb_paddr)
      ADDR_CTRL: apb_prdata = {30'd0, cfg_mode};
      ADDR_STATUS: apb_prdata = {19'd0, log_status_sync[3:1], timebase_valid_sync, log_status_sync[0], port_ready_sync};
      ADDR_LATE: apb_prdata = {24'd0, port_late_sync};
      ADDR_LOST: apb_prdata = {24'd0, port_lost_sync | port_reset_lost};
      ADDR_TRACE_BASE_LO: apb_prdata = {cfg_trace_base[31:9], 9'd0};
      ADDR_TRACE_BASE_HI: apb_prdata = {24'd0, cfg_trace_base[39:32]};
      ADDR_TRACE_SIZE: apb_prdata = {cfg_trace_size, 9'd0};
      ADDR_REPLAY_LEN: apb_prdata = {cfg_replay_len, 5'd0};
      ADDR_TRACE_COUNT: apb_prdata = {count_copy, 5'd0};
      default: apb_prdata = '0;
    endcase
  end

endmodule
